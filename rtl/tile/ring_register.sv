module ring_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic register_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (write | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
