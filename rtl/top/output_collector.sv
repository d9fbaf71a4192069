module output_collector
  import santolina_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  commit,
  output logic                  release_active,
  output logic [ENTRY_W-1:0]    release_next,
  output logic                  issue_rel,
  output logic [ENTRY_W-1:0]    issue_rel_entry,

  input  logic [TILES-1:0]      return_valid,
  input  logic [TILES-1:0][7:0] return_data,

  output logic                  out_valid,
  output logic [OUT_DATA_W-1:0] out_data,
  input  logic                  out_ready
);

  // release issue, distribution, tile read, spine, buffer write and the
  // handshake that frees the entry
  localparam int ROUND_TRIP = 1 + DIST_STAGES + 1 + TILE_REL_LAT + SPINE_STAGES + 2;
  localparam int DEPTH = (OUT_FIFO_DEPTH + 1 >= ROUND_TRIP) ? OUT_FIFO_DEPTH : ROUND_TRIP - 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(DEPTH + 2);
  localparam logic [ENTRY_W-1:0] LAST_ENTRY = ENTRY_W'(ENTRIES - 1);

  logic [CREDIT_W-1:0]   credit_q;
  logic                  release_go;
  logic                  push;
  logic [OUT_DATA_W-1:0] push_data;
  logic                  pop;
  logic                  head_free;
  logic                  head_load;

  logic [OUT_DATA_W-1:0] entry_q [DEPTH];
  logic [PTR_W-1:0]      write_ptr_q;
  logic [PTR_W-1:0]      read_ptr_q;
  logic [PTR_W-1:0]      write_ptr_step;
  logic [PTR_W-1:0]      read_ptr_step;
  logic [COUNT_W-1:0]    count_q;
  logic [COUNT_W-1:0]    count_held;
  logic [COUNT_W-1:0]    count_freed;
  logic [COUNT_W-1:0]    count_next;
  logic                  empty_q;

  // release reads against credits
  assign release_go = release_active & (credit_q != '0);
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_active <= 1'b0;
      issue_rel <= 1'b0;
    end else begin
      if (commit) begin
        release_active <= 1'b1;
      end else if (release_go & (release_next == LAST_ENTRY)) begin
        release_active <= 1'b0;
      end
      issue_rel <= release_go;
    end
  end

  gated_register #(
    .WIDTH      (CREDIT_W),
    .RESET_VALUE(CREDIT_W'(DEPTH + 1))
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (release_go ^ pop),
    .d      (pop ? credit_q + 1'b1 : credit_q - 1'b1),
    .q      (credit_q)
  );

  gated_register #(
    .WIDTH(ENTRY_W)
  ) u_release_next (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (commit | release_go),
    .d      (commit ? '0 : release_next + 1'b1),
    .q      (release_next)
  );

  always_ff @(posedge clk) begin
    issue_rel_entry <= release_next;
  end

  // tile bytes in tile order
  assign push = |return_valid;
  assign push_data = return_data;

  // output register in front of the buffer, with every next state formed
  // for both values of the late out_ready and selected last
  assign head_free = !out_valid | out_ready;
  assign head_load = head_free & (!empty_q | push);

  always_comb begin
    if (empty_q) begin
      count_held = COUNT_W'(push);
      count_freed = '0;
    end else begin
      count_held = count_q + COUNT_W'(push);
      count_freed = count_q + COUNT_W'(push) - 1'b1;
    end
  end

  assign count_next = head_free ? count_freed : count_held;
  assign write_ptr_step = (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
  assign read_ptr_step = (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count_q <= '0;
      empty_q <= 1'b1;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      out_valid <= head_load | !head_free;
      count_q <= count_next;
      empty_q <= (count_next == '0);
      if (push & !empty_q) begin
        write_ptr_q <= write_ptr_step;
      end else if (push) begin
        write_ptr_q <= head_free ? write_ptr_q : write_ptr_step;
      end
      if (!empty_q) begin
        read_ptr_q <= head_free ? read_ptr_step : read_ptr_q;
      end
    end
  end

  gated_register #(
    .WIDTH     (OUT_DATA_W),
    .RESETTABLE(1'b0)
  ) u_head (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (head_load),
    .d      (empty_q ? push_data : entry_q[read_ptr_q]),
    .q      (out_data)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_register #(
      .WIDTH     (OUT_DATA_W),
      .RESETTABLE(1'b0)
    ) u_entry (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (push & (write_ptr_q == PTR_W'(i)) & !(empty_q & head_free)),
      .d      (push_data),
      .q      (entry_q[i])
    );
  end

endmodule
