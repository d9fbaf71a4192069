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

  // verilator lint_off MULTIDRIVEN
  logic [7:0]  entry_q [ENTRIES];
  // verilator lint_on MULTIDRIVEN
  logic        read_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid & (write_entry == ENTRY_W'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= write_data;
    end
  end

  // release read at edge 1
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    out_data <= entry_q[read_entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

endmodule
