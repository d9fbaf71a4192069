module output_buffer
  import santolina_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write_valid,
  input  logic [ENTRY_W-1:0]  write_entry,
  input  logic [7:0]          write_data,
  input  logic                read_valid,
  input  logic [ENTRY_W-1:0]  read_entry,
  output logic                out_valid,
  output logic [7:0]          out_data
);

  logic [ENTRIES-1:0][7:0]  stored_entries;
  logic                     read_clk;

  // each entry keeps its own register under its own gate, because an array
  // written under several gated clocks is left unmapped by the RTL reader
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid & (write_entry == ENTRY_W'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign stored_entries[i] = entry_q;
  end

  // release read at edge 1
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    out_data <= stored_entries[read_entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

endmodule
