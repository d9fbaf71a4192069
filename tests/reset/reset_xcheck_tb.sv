`timescale 1ns/1ps

module reset_xcheck_tb;
  import santolina_pkg::*;

  localparam realtime CORE_HALF = 0.4715ns;
  localparam realtime RING_HALF = 5ns;
  localparam realtime SAMPLE = 0.1ns;
  localparam realtime WATCHDOG = 20us;
  localparam int WAIT_CYCLES = 600;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_running = 1'b0;
  bit   ring_running = 1'b0;

  always begin
    #CORE_HALF;
    clk = core_running ? ~clk : 1'b0;
  end

  always begin
    #RING_HALF;
    ring_clk = ring_running ? ~ring_clk : 1'b0;
  end

  // the resets start unknown, as at power-up
  logic rst_n;
  logic ring_rst_n;

  logic                   act_valid = 1'b0;
  logic [ACT_DATA_W-1:0]  act_data = '0;
  logic                   wgt_valid = 1'b0;
  logic [3:0]             wgt_tile = '0;
  logic [WGT_DATA_W-1:0]  wgt_data = '0;
  logic                   out_ready = 1'b1;
  logic                   replay_ready = 1'b1;
  logic                   ring_in_valid = 1'b0;
  logic [RING_W-1:0]      ring_in_data = '0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic                   act_ready;
  logic                   wgt_ready;
  logic                   out_valid;
  logic [OUT_DATA_W-1:0]  out_data;
  logic                   replay_valid;
  logic [BLOCK_W-1:0]     replay_block;
  logic                   fault;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  santolina_conv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_tile      (wgt_tile),
    .wgt_data      (wgt_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .replay_valid  (replay_valid),
    .replay_ready  (replay_ready),
    .replay_block  (replay_block),
    .fault         (fault),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs and the reset pin of their domain
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES[CONTROLS] = '{"act_ready", "wgt_ready", "out_valid",
                                               "replay_valid", "fault", "ring_out_valid"};

  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] control_resets_n;

  assign controls = {ring_out_valid, fault, replay_valid, out_valid, wgt_ready, act_ready};
  assign control_resets_n = {ring_rst_n, {5{rst_n}}};

  // monitor
  bit    checking = 1'b0;
  int    errors = 0;
  int    samples = 0;
  int    miss_counts[string];
  realtime miss_first[string];
  realtime miss_last[string];
  int    highs[CONTROLS];
  string phase = "power-up";

  // samples on a grid of its own cover the time before the first clock edge. the
  // grid is offset from every stimulus edge, so no sample falls in the step that changes a pin.
  initial begin
    #(SAMPLE / 2);
    forever begin
      #SAMPLE;
      if (checking) begin
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[i])) begin
            miss(i, $sformatf("is %b", controls[i]));
          end else if (control_resets_n[i] === 1'b0 && controls[i] !== 1'b0) begin
            miss(i, "is high while its reset is asserted");
          end
          if (controls[i] === 1'b1) begin
            highs[i]++;
          end
        end
      end
    end
  end

  function automatic void enter(string name);
    phase = name;
    $display("%t %s", $realtime, name);
  endfunction

  // each kind of miss is printed once as it starts, and summed up at the end
  function automatic void miss(int index, string what);
    string key = $sformatf("%s %s, %s", CONTROL_NAMES[index], what, phase);
    errors++;
    if (!miss_counts.exists(key)) begin
      miss_counts[key] = 0;
      miss_first[key] = $realtime;
      $display("ERROR %t %s", $realtime, key);
    end
    miss_counts[key]++;
    miss_last[key] = $realtime;
  endfunction

  initial begin
    #WATCHDOG;
    $display("ERROR %t %s: watchdog", $realtime, phase);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  function automatic void expect_true(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR %t %s: %s", $realtime, phase, what);
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ring frames, driven on the falling edge
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic top_write(input logic [7:0] address, input logic [7:0] data);
    ring_frame({4'b0000, TOP_NODE}, address, data);
  endtask

  // reads of the top's ID register for as long as ring_busy is set
  bit ring_busy = 1'b0;

  task automatic ring_traffic();
    while (ring_busy) begin
      ring_frame({1'b1, 3'b000, TOP_NODE}, TOP_REG_ID, 8'h00);
    end
  endtask

  // an apply for block 0 at K = 8, after which act_ready and wgt_ready rise
  task automatic configure();
    enter("apply");
    ring_cycles(12);
    top_write(TOP_REG_DEPTH_LO, 8'h00);
    top_write(TOP_REG_DEPTH_HI, 8'h00);
    top_write(TOP_REG_APPLY_LO, 8'h00);
    top_write(TOP_REG_APPLY_HI, 8'h00);
    top_write(TOP_REG_APPLY, 8'h01);
    for (int cycle = 0; cycle < WAIT_CYCLES && act_ready !== 1'b1; cycle++) begin
      core_cycles(1);
    end
    expect_true(act_ready === 1'b1 && wgt_ready === 1'b1, "act_ready and wgt_ready stay low after the apply");
  endtask

  // one block at K = 8 with zero weights. a bad checksum beat gives every
  // column a sum of 1, so the lane disagrees with the tiles and the block is rejected.
  task automatic send_weights(bit bad_checksum);
    for (int tile = 0; tile <= CHECKSUM_TILE; tile++) begin
      @(negedge clk);
      wgt_valid = 1'b1;
      wgt_tile = 4'(tile);
      wgt_data = (tile == CHECKSUM_TILE && bad_checksum) ? {{8{16'h0000}}, {INPUTS{16'h0001}}} : '0;
      @(posedge clk);
      while (wgt_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    wgt_valid = 1'b0;
  endtask

  task automatic send_activations();
    for (int slot = 0; slot < SLOTS; slot++) begin
      @(negedge clk);
      act_valid = 1'b1;
      act_data = {$urandom, $urandom} | 64'h0101_0101_0101_0101;
      @(posedge clk);
      while (act_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    act_valid = 1'b0;
  endtask

  task automatic send_block(bit bad_checksum);
    for (int cycle = 0; cycle < WAIT_CYCLES && act_ready !== 1'b1; cycle++) begin
      core_cycles(1);
    end
    expect_true(act_ready === 1'b1, "act_ready stays low before the block");
    fork
      send_weights(bad_checksum);
      send_activations();
    join
  endtask

  int out_beats = 0;
  int replays = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      out_beats++;
    end
    if (replay_valid === 1'b1 && replay_ready === 1'b1) begin
      replays++;
    end
  end

  // each reset alone while the other domain runs. the ring reset falls while
  // a committed block leaves, and the core reset while fault is high and ring
  // frames pass.
  task automatic single_resets();
    enter("block with a ring reset alone");
    send_block(1'b0);
    for (int cycle = 0; cycle < WAIT_CYCLES && out_valid !== 1'b1; cycle++) begin
      core_cycles(1);
    end
    expect_true(out_valid === 1'b1, "no output beat");
    core_cycles(3);
    #0.13ns;
    ring_rst_n = 1'b0;
    ring_cycles(6);
    #3.7ns;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < WAIT_CYCLES && out_beats < ENTRIES; cycle++) begin
      core_cycles(1);
    end
    expect_true(out_beats == ENTRIES, $sformatf("%0d output beats", out_beats));

    enter("rejected block");
    send_block(1'b1);
    for (int cycle = 0; cycle < WAIT_CYCLES && replays == 0; cycle++) begin
      core_cycles(1);
    end
    expect_true(replays == 1, "no replay request");

    enter("rejected retry");
    send_block(1'b1);
    for (int cycle = 0; cycle < WAIT_CYCLES && fault !== 1'b1; cycle++) begin
      core_cycles(1);
    end
    expect_true(fault === 1'b1, "fault stays low");

    enter("core reset alone");
    ring_busy = 1'b1;
    fork
      ring_traffic();
    join_none
    ring_cycles(3);
    #0.21ns;
    rst_n = 1'b0;
    core_cycles(12);
    #0.3ns;
    rst_n = 1'b1;
    core_cycles(40);
    ring_busy = 1'b0;
    ring_cycles(8);
  endtask

  string scenario;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", scenario)) begin
      scenario = "cold";
    end

    if (scenario == "cold") begin
      // resets asserted before any clock edge and released, then the clocks start
      #1ns;
      enter("cold reset, clocks stopped");
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      checking = 1'b1;
      #30ns;
      rst_n = 1'b1;
      #7ns;
      ring_rst_n = 1'b1;
      #30ns;
      enter("cold reset, clocks started");
      core_running = 1'b1;
      #3.1ns;
      ring_running = 1'b1;
      core_cycles(40);
    end else if (scenario == "warm") begin
      // both resets asserted with both clocks running, then released
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_running = 1'b1;
      ring_running = 1'b1;
      ring_cycles(3);
      #2.2ns;
      enter("warm reset");
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      checking = 1'b1;
      ring_cycles(5);
      #0.6ns;
      ring_rst_n = 1'b1;
      core_cycles(9);
      #0.2ns;
      rst_n = 1'b1;
      core_cycles(40);
    end else begin
      expect_true(1'b0, $sformatf("no case %s", scenario));
    end

    configure();
    single_resets();

    // a control output that never rose did not show its gating falling
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%-14s high in %0d of %0d samples", CONTROL_NAMES[i], highs[i], samples);
      expect_true(highs[i] > 0, $sformatf("%s never high", CONTROL_NAMES[i]));
    end
    foreach (miss_counts[key]) begin
      $display("ERROR %s: %0d samples from %t to %t", key, miss_counts[key], miss_first[key], miss_last[key]);
    end
    $display("reset_xcheck %s: %0d samples to %t, %0d misses", scenario, samples, $realtime, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", errors);
    end
    $finish;
  end

endmodule
