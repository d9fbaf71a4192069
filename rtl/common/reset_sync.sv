module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage0_qn;
  logic stage1_qn;

  // the library flop has only QN, so the two stages alternate reset and set
  // to give an active-low output without an inverter between them
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (stage0_qn),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (stage1_qn)
  );

  assign rst_sync_n = test_mode ? rst_n : stage1_qn;

endmodule
