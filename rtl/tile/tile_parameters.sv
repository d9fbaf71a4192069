module tile_parameters
  import santolina_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  apply,
  input  logic                                  apply_take,
  input  logic                                  lock,
  output logic                                  lock_acknowledge,
  output logic                                  res_staged,

  input  logic [TILE_CHANNELS-1:0][MULT_W-1:0]  staged_multipliers,
  input  logic [TILE_CHANNELS-1:0][SHIFT_W-1:0] staged_shifts,
  input  logic [TILE_CHANNELS-1:0][ZERO_W-1:0]  staged_zero_points,
  input  logic [TILE_CHANNELS-1:0]              staged_relus,
  output logic [TILE_CHANNELS-1:0][MULT_W-1:0]  multipliers,
  output logic [TILE_CHANNELS-1:0][SHIFT_W-1:0] shifts,
  output logic [TILE_CHANNELS-1:0][ZERO_W-1:0]  zero_points,
  output logic [TILE_CHANNELS-1:0]              relus,

  input  logic                                  arm,
  input  logic [ENTRY_W-1:0]                    staged_inject_entry,
  input  logic [SHIFT_W-1:0]                    staged_inject_bit,
  output logic                                  arm_acknowledge,
  output logic                                  inject_pending,
  output logic [ENTRY_W-1:0]                    inject_entry,
  output logic [SHIFT_W-1:0]                    inject_bit,
  input  logic                                  inject_taken
);

  logic  lock_sync;
  logic  arm_sync;
  logic  lock_open;
  logic  copy;
  logic  capture;
  logic  active_clk;
  logic  inject_clk;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .d  ({lock, arm}),
    .q  ({lock_sync, arm_sync})
  );

  // apply: copy while the lock is seen and not yet acknowledged
  assign lock_open = lock_sync & !lock_acknowledge;
  assign copy = apply & apply_take & lock_open;

  // the ring side unlocks on the acknowledge, so a core reset leaves it
  // to follow the lock
  always_ff @(posedge clk) begin
    lock_acknowledge <= lock_sync & (lock_acknowledge | apply);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_staged <= 1'b0;
    end else begin
      res_staged <= lock_open & !apply;
    end
  end

  // the staged values are held by the lock while they are copied
  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (copy | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      multipliers <= '0;
      shifts <= '0;
      zero_points <= '0;
      relus <= '0;
    end else begin
      multipliers <= staged_multipliers;
      shifts <= staged_shifts;
      zero_points <= staged_zero_points;
      relus <= staged_relus;
    end
  end

  // injection: take the entry and bit when the arm is seen, flip once
  assign capture = arm_sync & !inject_pending & !arm_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      arm_acknowledge <= 1'b0;
    end else begin
      inject_pending <= arm_sync & (capture | (inject_pending & !inject_taken));
      arm_acknowledge <= arm_sync & (arm_acknowledge | (inject_pending & inject_taken));
    end
  end

  clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_entry <= staged_inject_entry;
    inject_bit <= staged_inject_bit;
  end

endmodule
