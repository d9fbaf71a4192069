module event_crossing #(
  parameter int PENDING_W = 8
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_event
);

  logic [PENDING_W-1:0] pending;
  logic                 request;
  logic                 acknowledge;
  logic                 acknowledge_sync;
  logic                 request_sync;
  logic                 request_seen;
  logic                 handed_over;
  logic                 pending_full;

  // source side: count events, hand them over one four-phase handshake each
  assign handed_over = request & acknowledge_sync;
  assign pending_full = &pending;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      pending <= '0;
    end else if (source_event & !pending_full & !handed_over) begin
      pending <= pending + 1'b1;
    end else if (handed_over & !(source_event & !pending_full)) begin
      pending <= pending - 1'b1;
    end
  end

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (handed_over) begin
      request <= 1'b0;
    end else if ((pending != '0) & !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(source_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // target side: count each rising request once
  sync_2ff u_request_sync (
    .clk(target_clk),
    .d  (request),
    .q  (request_sync)
  );

  // not reset: following the synchronizer through a target reset keeps a
  // request that was already high from being counted again afterwards
  always_ff @(posedge target_clk) begin
    request_seen <= request_sync;
  end

  assign acknowledge = request_seen;
  assign target_event = request_sync & !request_seen & target_rst_n;

endmodule
