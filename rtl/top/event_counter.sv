module event_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       event_in,
  output logic [7:0] count
);

  // a clear in the same cycle as an event wins
  gated_register #(
    .WIDTH(8)
  ) u_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (clear | (event_in & (count != 8'hff))),
    .d      (clear ? 8'h00 : count + 1'b1),
    .q      (count)
  );

endmodule
