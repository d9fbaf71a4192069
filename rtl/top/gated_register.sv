module gated_register #(
  parameter int              WIDTH       = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit              RESETTABLE  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // a register with a reset keeps its gate open while the reset is low
  clock_gate u_gate (
    .clk        (clk),
    .enable     (load | (RESETTABLE & !rst_n)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  if (RESETTABLE) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
