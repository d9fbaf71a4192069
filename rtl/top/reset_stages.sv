module reset_stages (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_stage_n,
  output logic output_enable
);

  logic sync_n;
  logic stage1_n;
  logic stage2_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(sync_n)
  );

  always_ff @(posedge clk) begin
    stage1_n <= sync_n;
    stage2_n <= stage1_n;
  end

  assign rst_stage_n = stage2_n;

  // the synchronizer output falls with the pin, so gated outputs drop
  // before any edge even while the two plain stages are still unknown
  assign output_enable = sync_n & stage1_n & stage2_n;

endmodule
