module santolina_conv_tb;

  import santolina_pkg::*;
  import santolina_model::*;
  import santolina_stimulus::*;

  localparam int BEATS = 4 * SLOTS;
  localparam int ACCUMULATE_LATENCY = 8;
  localparam int RING_LATENCY = 14;
  localparam int APPLY_TAKEN = 1;
  localparam int APPLY_LATE = 2;
  localparam int APPLY_CANCELLED = 4;

  // DEPTH_LO resets to 0x47, which is K = 576
  localparam int RESET_DEPTH = 576;

  typedef enum int {
    OUT_ALWAYS,
    OUT_RANDOM,
    OUT_STALLS,
    OUT_TOGGLE,
    OUT_LOW
  } out_mode_t;

  typedef enum int {
    WAIT_HOLD,
    WAIT_WITHDRAW,
    WAIT_CHANGE,
    WAIT_MIXED
  } wait_mode_t;

  typedef struct {
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] data;
  } ring_frame_t;

  typedef struct {
    bit         valid;
    logic [7:0] data;
    bit         first;
  } ring_slot_t;

  typedef struct {
    ring_frame_t frame;
    int          length;
    longint      arrival;
  } ring_reply_t;

  // ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  act_valid = 1'b0;
  logic                  act_ready;
  logic [ACT_DATA_W-1:0] act_data = '0;
  logic                  wgt_valid = 1'b0;
  logic                  wgt_ready;
  logic [3:0]            wgt_tile = '0;
  logic [WGT_DATA_W-1:0] wgt_data = '0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [OUT_DATA_W-1:0] out_data;
  logic                  replay_valid;
  logic                  replay_ready = 1'b0;
  logic [BLOCK_W-1:0]    replay_block;
  logic                  fault;
  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_in_data = '0;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_data;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // clocks
  real     period_ns = 0.943;
  realtime clk_high = 0.471;
  realtime clk_low = 0.472;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // the ring clock can be held low for whole periods, which keeps its phase
  bit ring_clock_stopped = 0;

  initial begin
    #3.1;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      while (ring_clock_stopped) #10;
    end
  end

  // run state
  string  test_name = "";
  int     errors = 0;
  bit     finished = 0;
  longint clk_edge = 0;
  longint ring_edge = 0;
  real    watchdog_us = 150.0;

  function automatic void finish_run();
    if (finished) return;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("ERROR %t (edge %0d): %s", $realtime, clk_edge, text);
    if (errors >= 12) finish_run();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%t %s", $realtime, text);
  endfunction

  function automatic void figure(string name, longint value);
    if (!finished) $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s: read %0d, expected %0d", what, got, expected));
  endfunction

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  initial begin
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_run();
  end

  // stimulus and expectations
  engine_model   engine = new();
  block_stimulus blocks[$];
  layer_setting  current_layer;
  layer_setting  staged_layer;

  // activation source
  int  act_block = 0;
  int  act_beat = 0;
  bit  act_offering = 0;
  int  act_gap = 0;
  int  act_gap_percent = 0;
  int  act_gap_max = 1;

  // weight source
  int  wgt_block = 0;
  int  wgt_index = 0;
  bit  wgt_offering = 0;
  int  wgt_gap = 0;
  int  wgt_gap_percent = 0;
  int  wgt_gap_max = 1;
  bit  extra_weight_beats = 0;

  // replay responder
  bit         replay_seen = 0;
  bit         replay_handshake = 0;
  bit         replay_handshake_before = 0;
  int         replay_index = 0;
  int         replay_delay = 0;
  int         replay_delay_min = 0;
  int         replay_delay_max = 10;
  bit         replay_hold = 0;
  bit         replay_ready_always = 0;
  wait_mode_t replay_wait_mode = WAIT_MIXED;
  wait_mode_t current_wait = WAIT_HOLD;
  int         replay_requests = 0;
  int         held_across_replay = 0;
  int         taken_at_replay_edge = 0;
  longint     act_taken_edge = -1;
  longint     wgt_taken_edge = -1;
  int         verdict_cycles[$];

  // output sink
  out_mode_t out_mode = OUT_ALWAYS;
  int        out_burst = 0;
  longint    first_beat_edge[$];
  longint    beats_received = 0;
  bit        out_waiting = 0;
  logic [OUT_DATA_W-1:0] out_offered = '0;

  // core state seen at the ports
  bit     fault_seen = 0;
  int     fault_offers = 0;
  bit     apply_written = 0;
  int     core_reset_edges = 0;
  int     ring_reset_edges = 0;
  bit     outputs_checked = 0;

  function automatic logic [ACT_DATA_W-1:0] random_activation();
    return {$urandom(), $urandom()};
  endfunction

  // replay requests, answered after a random delay
  task automatic replay_edge();
    string text;
    replay_handshake = replay_valid && replay_ready;
    if (replay_handshake_before && replay_valid)
      fail("replay_valid still high in the cycle after the replay handshake");
    replay_handshake_before = replay_handshake;

    if (replay_valid && !replay_seen) begin
      replay_seen = 1;
      replay_index = int'(replay_block);
      replay_requests++;
      note($sformatf("replay request for block %0d", replay_index));
      text = engine.replay_request(replay_index);
      if (text != "") fail(text);
      else if (blocks[replay_index].measure_verdict && engine.attempt(replay_index) == 1) begin
        longint cycles;
        cycles = clk_edge - (blocks[replay_index].last_activation_edge + ACCUMULATE_LATENCY);
        if (cycles < 1)
          fail($sformatf("verdict of block %0d %0d cycles after its last accumulate", replay_index, cycles));
        verdict_cycles.push_back(int'(cycles));
        note($sformatf("verdict of block %0d after %0d cycles", replay_index, cycles));
      end
      if (act_offering && act_block > replay_index) held_across_replay++;

      // ready falls at the edge that raises replay_valid, so a beat can still be taken there
      if (act_taken_edge == clk_edge - 1 || wgt_taken_edge == clk_edge - 1) taken_at_replay_edge++;
      replay_delay = $urandom_range(replay_delay_max, replay_delay_min);
      current_wait = replay_wait_mode == WAIT_MIXED ? wait_mode_t'($urandom_range(2)) : replay_wait_mode;
    end else if (replay_valid && int'(replay_block) != replay_index) begin
      fail($sformatf("replay_block changed from %0d to %0d before the handshake", replay_index, replay_block));
    end else if (!replay_valid && replay_seen && rst_n) begin
      fail("replay_valid fell before the replay handshake");
      replay_seen = 0;
    end

    if (replay_handshake) begin
      replay_seen = 0;
      if (!replay_ready_always) replay_ready <= 1'b0;
    end else if (replay_seen && !replay_hold) begin
      if (replay_delay == 0) replay_ready <= 1'b1;
      else replay_delay--;
    end
    if (replay_ready_always) replay_ready <= 1'b1;
  endtask

  function automatic string transfer_problem();
    if (!rst_n) return "during core reset";
    if (replay_valid) return "while replay_valid is high";
    if (fault_seen) return "after fault";
    if (!apply_written) return "before an apply for block 0 was written";
    return "";
  endfunction

  task automatic activation_edge();
    string problem;
    if (act_valid && act_ready) begin
      problem = transfer_problem();
      if (problem != "") fail({"activation beat taken ", problem});
      else if (!act_offering) fail("activation beat taken while the source was not offering one");
      else begin
        act_taken_edge = clk_edge;
        if (act_beat == blocks[act_block].record.activation_beats() - 1)
          blocks[act_block].last_activation_edge = clk_edge;
        act_beat++;
        if (act_beat == blocks[act_block].record.activation_beats()) begin
          act_beat = 0;
          act_block++;
        end
      end
      act_offering = 0;
      if (act_gap_percent > int'($urandom_range(99))) act_gap = $urandom_range(act_gap_max, 1);
    end

    if (replay_handshake) begin
      act_block = replay_index;
      act_beat = 0;
      act_offering = 0;
      act_gap = 0;
    end else if (replay_seen && current_wait == WAIT_WITHDRAW) begin
      act_valid <= 1'b0;
      act_offering = 0;
      return;
    end else if (replay_seen && current_wait == WAIT_CHANGE) begin
      act_valid <= 1'b1;
      act_data <= random_activation();
      act_offering = 0;
      return;
    end

    if (act_offering) return;
    if (act_gap > 0) begin
      act_gap--;
      act_valid <= 1'b0;
    end else if (act_block < blocks.size()) begin
      act_valid <= 1'b1;
      act_data <= blocks[act_block].record.activation[act_beat];
      act_offering = 1;
    end else begin
      act_valid <= 1'b0;
    end
  endtask

  task automatic weight_edge();
    string problem;
    if (wgt_valid && wgt_ready) begin
      problem = transfer_problem();
      if (problem != "") fail({"weight beat taken ", problem});
      else if (!wgt_offering) fail("weight beat taken while the source was not offering one");
      else begin
        wgt_taken_edge = clk_edge;
        wgt_index++;
        if (wgt_index == blocks[wgt_block].weight_order.size()) begin
          wgt_index = 0;
          wgt_block++;
        end
      end
      wgt_offering = 0;
      if (wgt_gap_percent > int'($urandom_range(99))) wgt_gap = $urandom_range(wgt_gap_max, 1);
    end

    if (replay_handshake) begin
      wgt_block = replay_index;
      wgt_index = 0;
      wgt_offering = 0;
      wgt_gap = 0;
    end else if (replay_seen && current_wait == WAIT_WITHDRAW) begin
      wgt_valid <= 1'b0;
      wgt_offering = 0;
      return;
    end else if (replay_seen && current_wait == WAIT_CHANGE) begin
      wgt_valid <= 1'b1;
      wgt_tile <= 4'($urandom_range(TILES));
      wgt_data <= random_wide();
      wgt_offering = 0;
      return;
    end

    if (wgt_offering) return;
    if (wgt_gap > 0) begin
      wgt_gap--;
      wgt_valid <= 1'b0;
    end else if (wgt_block < blocks.size()) begin
      wgt_valid <= 1'b1;
      wgt_tile <= blocks[wgt_block].weight_order[wgt_index].tile;
      wgt_data <= blocks[wgt_block].weight_data(wgt_index, engine.attempt(wgt_block));
      wgt_offering = 1;
    end else begin
      wgt_valid <= 1'b0;
    end
  endtask

  task automatic output_edge();
    string text;
    if (out_waiting && rst_n && (out_valid !== 1'b1 || out_data !== out_offered))
      fail("out_valid or out_data changed before the output beat was taken");
    out_waiting = out_valid && !out_ready && rst_n;
    out_offered = out_data;
    if (out_valid && out_ready) begin
      if (!rst_n) fail("output beat during core reset");
      if (engine.out_beat == 0) first_beat_edge.push_back(clk_edge);
      text = engine.output_taken(out_data);
      if (text != "") fail(text);
      beats_received++;
    end

    case (out_mode)
      OUT_ALWAYS: out_ready <= 1'b1;
      OUT_LOW: out_ready <= 1'b0;
      OUT_TOGGLE: out_ready <= !out_ready;
      OUT_RANDOM: out_ready <= $urandom_range(3) != 0;
      OUT_STALLS: begin
        if (out_burst > 0) begin
          out_burst--;
        end else if (out_ready) begin
          out_ready <= 1'b0;
          out_burst = $urandom_range(400, 20);
        end else begin
          out_ready <= 1'b1;
          out_burst = $urandom_range(60, 1);
        end
      end
    endcase
  endtask

  // port rules that hold in every cycle
  task automatic control_edge();
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && {act_ready, wgt_ready, out_valid, replay_valid, fault} !== 5'b0)
        fail($sformatf("control outputs %b during core reset (act_ready, wgt_ready, out_valid, replay_valid, fault)",
                       {act_ready, wgt_ready, out_valid, replay_valid, fault}));
      return;
    end

    if (outputs_checked && $isunknown({act_ready, wgt_ready, out_valid, replay_valid, fault, replay_block}))
      fail("unknown value on a control output");
    if (scan_out !== '0) fail($sformatf("scan_out is %h while test_mode is low", scan_out));
    if (replay_valid && (act_ready || wgt_ready))
      fail($sformatf("act_ready %b and wgt_ready %b while replay_valid is high", act_ready, wgt_ready));

    if (fault && !fault_seen) begin
      string text;
      fault_seen = 1;
      note("fault raised");
      text = engine.fault_raised();
      if (text != "") fail(text);
    end else if (!fault && fault_seen) begin
      fail("fault fell without a core reset");
      fault_seen = 0;
    end
    if (fault_seen && act_valid && wgt_valid) fault_offers++;
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      replay_edge();
      activation_edge();
      weight_edge();
      output_edge();
      control_edge();
    end
  end

  // register ring host
  ring_slot_t  ring_tx[$];
  longint      ring_sent_edge[$];
  ring_reply_t ring_rx[$];
  logic [7:0]  ring_run[$];
  longint      ring_run_edge = 0;

  function automatic void take_ring_run();
    ring_reply_t reply;
    reply.frame.command = ring_run[0];
    reply.frame.address = ring_run.size() > 1 ? ring_run[1] : 8'h00;
    reply.frame.data = ring_run.size() > 2 ? ring_run[2] : 8'h00;
    reply.length = ring_run.size();
    reply.arrival = ring_run_edge;
    ring_rx.push_back(reply);
    ring_run.delete();
  endfunction

  always @(posedge ring_clk) begin
    if (!finished) begin
      if (!ring_rst_n) begin
        ring_reset_edges++;
        if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
      end else begin
        if (ring_out_valid === 1'b1) begin
          if (ring_run.size() == 0) ring_run_edge = ring_edge;
          ring_run.push_back(ring_out_data);
          if (ring_run.size() == 3) take_ring_run();
        end else if (ring_run.size() != 0) begin
          take_ring_run();
        end else if (ring_out_valid !== 1'b0 && outputs_checked) begin
          fail("ring_out_valid unknown");
        end
      end

      if (ring_tx.size() != 0) begin
        ring_slot_t slot;
        slot = ring_tx.pop_front();
        ring_in_valid <= slot.valid;
        ring_in_data <= slot.data;
        if (slot.first) ring_sent_edge.push_back(ring_edge + 1);
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  function automatic ring_frame_t ring_frame(bit read, int node, int address, int data);
    ring_frame_t frame;
    frame.command = {read, 3'b000, 4'(node)};
    frame.address = 8'(address);
    frame.data = 8'(data);
    return frame;
  endfunction

  function automatic string frame_text(ring_frame_t frame);
    return $sformatf("%s node %0d address %h data %h", frame.command[7] ? "read" : "write", frame.command[3:0],
                     frame.address, frame.data);
  endfunction

  // one process carries out every exchange, because the simulator inlines each task call and large callers
  // multiply its build time
  ring_frame_t ring_request[$];
  bit          ring_request_back_to_back = 0;
  bit          ring_request_done = 1;
  ring_reply_t ring_result[$];
  int          ring_requests = 0;
  int          ring_completed = 0;
  int          ring_request_gaps[$];

  task automatic ring_exchange(input ring_frame_t frames[$], input bit back_to_back, input bit done,
                               output ring_reply_t replies[$]);
    wait (ring_completed == ring_requests);
    ring_request = frames;
    ring_request_back_to_back = back_to_back;
    ring_request_done = done;
    ring_requests++;
    wait (ring_completed == ring_requests);
    replies = ring_result;
  endtask

  // sends the frames, waits for all of them to come back, checks the latency and the replies
  initial begin
    longint deadline;
    int idle_cycles;
    forever begin
      wait (ring_requests != ring_completed);
      ring_result.delete();
      if (ring_rx.size() != 0) begin
        fail($sformatf("%0d ring frames came back that were not sent", ring_rx.size()));
        ring_rx.delete();
      end
      while (ring_tx.size() != 0) @(posedge ring_clk);
      ring_sent_edge.delete();
      idle_cycles = 0;
      foreach (ring_request[i]) begin
        ring_tx.push_back('{1'b1, ring_request[i].command, 1'b1});
        ring_tx.push_back('{1'b1, ring_request[i].address, 1'b0});
        ring_tx.push_back('{1'b1, ring_request[i].data, 1'b0});
        if (i < ring_request_gaps.size()) begin
          repeat (ring_request_gaps[i]) ring_tx.push_back('{1'b0, 8'h00, 1'b0});
          idle_cycles += ring_request_gaps[i];
        end else if (!ring_request_back_to_back || i == ring_request.size() - 1) begin
          ring_tx.push_back('{1'b0, 8'h00, 1'b0});
        end
      end
      ring_request_gaps.delete();
      deadline = ring_edge + 4 * ring_request.size() + idle_cycles + RING_LATENCY + 40;
      while (ring_rx.size() < ring_request.size() && ring_edge < deadline) @(posedge ring_clk);
      repeat (2) @(posedge ring_clk);
      if (ring_rx.size() < ring_request.size())
        fail($sformatf("%0d of %0d ring frames came back, first %s", ring_rx.size(), ring_request.size(),
                       frame_text(ring_request[0])));
      foreach (ring_rx[i]) begin
        if (i >= ring_request.size()) begin
          fail("more ring frames came back than were sent");
          break;
        end
        if (ring_rx[i].length != 3) begin
          fail($sformatf("%s came back cut short", frame_text(ring_request[i])));
        end else begin
          if (ring_rx[i].arrival - ring_sent_edge[i] != RING_LATENCY)
            fail($sformatf("%s came back after %0d ring cycles", frame_text(ring_request[i]),
                           ring_rx[i].arrival - ring_sent_edge[i]));
          if (reply_matches(ring_request[i], ring_rx[i], ring_request_done)) ring_result.push_back(ring_rx[i]);
        end
      end
      ring_rx.delete();
      ring_completed++;
    end
  end

  // a reply carries the done bit as given, the frame's command and address, and its data unless a read was done
  function automatic bit reply_matches(ring_frame_t sent, ring_reply_t reply, bit done);
    logic [7:0] command;
    command = sent.command | (done ? 8'h40 : 8'h00);
    if (reply.frame.command != command || reply.frame.address != sent.address) begin
      fail($sformatf("%s came back as command %h address %h data %h, expected command %h", frame_text(sent),
                     reply.frame.command, reply.frame.address, reply.frame.data, command));
      return 0;
    end
    if ((!sent.command[7] || !done) && reply.frame.data != sent.data) begin
      fail($sformatf("%s came back with data %h", frame_text(sent), reply.frame.data));
      return 0;
    end
    return 1;
  endfunction

  task automatic ring_writes(input ring_frame_t frames[$]);
    ring_reply_t replies[$];
    ring_exchange(frames, 1, 1, replies);
  endtask

  task automatic ring_write(int node, int address, int data);
    ring_frame_t frames[$];
    frames.push_back(ring_frame(0, node, address, data));
    ring_writes(frames);
  endtask

  // values of frames that failed their checks read as -1
  task automatic ring_reads(input ring_frame_t frames[$], output int values[$]);
    ring_reply_t replies[$];
    ring_exchange(frames, 1, 1, replies);
    values.delete();
    foreach (frames[i]) values.push_back(replies.size() == frames.size() ? int'(replies[i].frame.data) : -1);
  endtask

  task automatic ring_read(int node, int address, output int value);
    ring_frame_t frames[$];
    int values[$];
    frames.push_back(ring_frame(1, node, address, 0));
    ring_reads(frames, values);
    value = values[0];
  endtask

  // frames sent with the given number of idle cycles after each, the last
  // followed by at least one
  task automatic ring_sequence(input ring_frame_t frames[$], input int gaps[$], output int values[$]);
    ring_reply_t replies[$];
    wait (ring_completed == ring_requests);
    ring_request_gaps = gaps;
    ring_exchange(frames, 0, 1, replies);
    values.delete();
    foreach (frames[i]) values.push_back(replies.size() == frames.size() ? int'(replies[i].frame.data) : -1);
  endtask

  task automatic expect_register(string what, int node, int address, int expected);
    int value;
    ring_read(node, address, value);
    expect_value(what, value, expected);
  endtask

  // a frame that must come back with its data untouched; a tile node sets done
  // on its address alone, the top's node and nodes 13 to 15 leave it clear
  task automatic expect_no_register(int node, int address, bit read);
    ring_frame_t frames[$];
    ring_reply_t replies[$];
    bit done;
    done = node < TILES;
    frames.push_back(ring_frame(read, node, address, $urandom_range(255)));
    ring_exchange(frames, 0, done, replies);
  endtask

  // parameters and apply

  function automatic int depth_code(int depth);
    return depth / INPUTS - 1;
  endfunction

  // frames for the registers of one channel that differ from the staged ones
  function automatic void add_channel_frames(ref ring_frame_t frames[$], input int channel,
                                             input channel_params_t params, input channel_params_t staged,
                                             input bit everything);
    int node;
    int base;
    node = channel / TILE_CHANNELS;
    base = 8 * (channel % TILE_CHANNELS);
    if (everything || params.multiplier[7:0] != staged.multiplier[7:0])
      frames.push_back(ring_frame(0, node, base + TILE_REG_MULT_LO, params.multiplier & 8'hff));
    if (everything || params.multiplier[15:8] != staged.multiplier[15:8])
      frames.push_back(ring_frame(0, node, base + TILE_REG_MULT_HI, params.multiplier >> 8));
    if (everything || params.shift != staged.shift)
      frames.push_back(ring_frame(0, node, base + TILE_REG_SHIFT, params.shift));
    if (everything || params.zero != staged.zero)
      frames.push_back(ring_frame(0, node, base + TILE_REG_ZERO, params.zero & 8'hff));
    if (everything || params.relu != staged.relu)
      frames.push_back(ring_frame(0, node, base + TILE_REG_RELU, params.relu));
  endfunction

  // writes the staged registers that differ from what is staged
  task automatic stage_layer(layer_setting layer, bit everything = 0);
    ring_frame_t frames[$];
    int code;
    code = depth_code(layer.depth);
    if (everything || staged_layer.depth != layer.depth) begin
      frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_DEPTH_LO, code & 8'hff));
      frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_DEPTH_HI, code >> 8));
    end
    for (int c = 0; c < CHANNELS; c++)
      add_channel_frames(frames, c, layer.channel[c], staged_layer.channel[c], everything);
    if (frames.size() != 0) ring_writes(frames);
    staged_layer = layer.copy();
  endtask

  // every staged register of every node reads back what was last staged
  task automatic expect_staged(string when);
    ring_frame_t frames[$];
    int expected[$];
    int values[$];
    int code;
    code = depth_code(staged_layer.depth);
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_DEPTH_LO, 0));
    expected.push_back(code & 8'hff);
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_DEPTH_HI, 0));
    expected.push_back(code >> 8);
    for (int c = 0; c < CHANNELS; c++) begin
      int node;
      int base;
      node = c / TILE_CHANNELS;
      base = 8 * (c % TILE_CHANNELS);
      frames.push_back(ring_frame(1, node, base + TILE_REG_MULT_LO, 0));
      expected.push_back(staged_layer.channel[c].multiplier & 8'hff);
      frames.push_back(ring_frame(1, node, base + TILE_REG_MULT_HI, 0));
      expected.push_back(staged_layer.channel[c].multiplier >> 8);
      frames.push_back(ring_frame(1, node, base + TILE_REG_SHIFT, 0));
      expected.push_back(staged_layer.channel[c].shift);
      frames.push_back(ring_frame(1, node, base + TILE_REG_ZERO, 0));
      expected.push_back(staged_layer.channel[c].zero & 8'hff);
      frames.push_back(ring_frame(1, node, base + TILE_REG_RELU, 0));
      expected.push_back(staged_layer.channel[c].relu);
    end
    ring_reads(frames, values);
    foreach (frames[i])
      expect_value($sformatf("%s: node %0d address %02x", when, frames[i].command[3:0], frames[i].address),
                   values[i], expected[i]);
  endtask

  task automatic issue_apply(int block);
    ring_write(TOP_NODE, TOP_REG_APPLY_LO, block & 8'hff);
    ring_write(TOP_NODE, TOP_REG_APPLY_HI, (block >> 8) & 8'hff);
    if (block == 0) apply_written = 1;
    ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
  endtask

  function automatic bit any_locked(int values[$]);
    foreach (values[t])
      if (values[t] < 0 || values[t][0]) return 1;
    return 0;
  endfunction

  // waits for the pending bit to fall, checks the outcome and that every tile has unlocked
  task automatic await_apply(int outcome, string what);
    int value;
    int tries;
    ring_frame_t frames[$];
    int values[$];
    tries = 0;
    do begin
      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
      tries++;
    end while (value >= 0 && value[0] && tries < 400);
    if (value < 0 || value[0]) begin
      fail($sformatf("%s: apply still pending after %0d reads", what, tries));
      return;
    end
    if (value[3:1] != outcome[2:0])
      fail($sformatf("%s: APPLY_STATUS %h, expected outcome %b", what, value, outcome[2:0]));

    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
    tries = 0;
    do begin
      ring_reads(frames, values);
      tries++;
    end while (values.size() == TILES && any_locked(values) && tries < 20);
    foreach (values[t])
      if (values[t] < 0 || values[t][0]) fail($sformatf("%s: tile %0d still locked (STATUS %h)", what, t, values[t]));
  endtask

  task automatic apply_now(int block, int outcome, string what);
    issue_apply(block);
    await_apply(outcome, what);
  endtask

  // blocks

  function automatic int add_block(block_stimulus block);
    blocks.push_back(block);
    return engine.append(block.record, block.rejects);
  endfunction

  function automatic block_stimulus new_block();
    return random_block(current_layer, extra_weight_beats);
  endfunction

  function automatic int add_blocks(int count);
    for (int i = 0; i < count; i++) void'(add_block(new_block()));
    return blocks.size();
  endfunction

  // a block whose column sum in one set is wrong for the first attempts
  function automatic int add_bad_block(int attempts, int set = -1, bit measure = 1, bit slot_zero_only = 0);
    block_stimulus block;
    int bad_set;
    int k;
    block = new_block();
    bad_set = set >= 0 ? set : block.record.sets - 1;
    k = $urandom_range(INPUTS - 1);
    if (slot_zero_only) block.isolate_slot_zero(bad_set, k);
    if (!block.corrupt_checksum(bad_set, attempts, k)) fail("a wrong column sum that the model does not see");
    block.measure_verdict = measure;
    return add_block(block);
  endfunction

  function automatic int add_rejected_block(int rejects);
    block_stimulus block;
    block = new_block();
    block.rejects = rejects;
    return add_block(block);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(string what, int max_cycles = 60000);
    longint deadline;
    deadline = clk_edge + max_cycles;
    while (!(engine.drained() && engine.rejects_complete() && !replay_seen) && clk_edge < deadline && !finished)
      @(posedge clk);
    if (!(engine.drained() && engine.rejects_complete()))
      fail($sformatf("%s: %0d of %0d blocks left, %0d replay requests, within %0d cycles", what, engine.out_block,
                     engine.blocks_to_leave(), replay_requests, max_cycles));
    wait_cycles(40);
  endtask

  task automatic wait_for(ref bit flag, input string what, input int max_cycles);
    longint deadline;
    deadline = clk_edge + max_cycles;
    while (!flag && clk_edge < deadline) @(posedge clk);
    if (!flag) fail($sformatf("%s did not happen within %0d cycles", what, max_cycles));
  endtask

  // resets

  function automatic void forget_core_state();
    engine.reset();
    blocks.delete();
    act_block = 0;
    act_beat = 0;
    act_offering = 0;
    act_gap = 0;
    wgt_block = 0;
    wgt_index = 0;
    wgt_offering = 0;
    wgt_gap = 0;
    replay_seen = 0;
    replay_handshake_before = 0;
    fault_seen = 0;
    apply_written = 0;
    out_waiting = 0;
    first_beat_edge.delete();
  endfunction

  function automatic void check_core_outputs_low(string when);
    if ({act_ready, wgt_ready, out_valid, replay_valid, fault} !== 5'b0)
      fail($sformatf("%s: control outputs %b (act_ready, wgt_ready, out_valid, replay_valid, fault)", when,
                     {act_ready, wgt_ready, out_valid, replay_valid, fault}));
  endfunction

  // asserted between edges, so the outputs must fall without a clock edge
  task automatic core_reset_start();
    @(posedge clk);
    #(clk_low * 0.5);
    rst_n = 1'b0;
    core_reset_edges = 0;
    forget_core_state();
    #0.01;
    check_core_outputs_low("core reset asserted");
  endtask

  task automatic core_reset_end();
    while (core_reset_edges < 5) @(posedge clk);
    #(clk_high * 0.5);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_reset_start();
    core_reset_end();
  endtask

  function automatic void forget_ring_state();
    ring_tx.delete();
    ring_rx.delete();
    ring_run.delete();
    ring_sent_edge.delete();
    staged_layer = new(RESET_DEPTH);
  endfunction

  task automatic ring_reset_start();
    @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b0;
    ring_reset_edges = 0;
    forget_ring_state();
    #0.01;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall as the ring reset was asserted");
  endtask

  // released just before an edge, with the first byte of a probe frame already on the ring when asked
  task automatic ring_reset_end(bit probe = 0);
    while (ring_reset_edges < 5) @(posedge ring_clk);
    #2.9;
    if (probe) begin
      ring_tx.push_back('{1'b1, 8'h8c, 1'b0});
      ring_tx.push_back('{1'b1, TOP_REG_ID, 1'b0});
      ring_tx.push_back('{1'b1, 8'h00, 1'b0});
    end
    @(posedge ring_clk);
    #9.0;
    ring_rst_n = 1'b1;
  endtask

  task automatic start_run(layer_setting layer);
    // a second start in the same simulation asserts both resets between clock edges
    if (outputs_checked) begin
      @(posedge clk);
      #(clk_low * 0.5);
    end
    forget_core_state();
    forget_ring_state();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    repeat (6) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;

    // the ring has no ready, and its entry stage leaves reset a few cycles after ring_rst_n
    repeat (10) @(posedge ring_clk);
    @(posedge clk);
    #(clk_high * 0.5);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    outputs_checked = 1;
    current_layer = layer.copy();
    stage_layer(layer);
    apply_now(0, APPLY_TAKEN, "first apply");
  endtask

  // changes the layer from block "first" on: stage, apply, and the blocks that follow use it
  task automatic change_layer(layer_setting layer, int first);
    stage_layer(layer);
    issue_apply(first);
    current_layer = layer.copy();
  endtask

  function automatic layer_setting random_layer(int depth, bit extremes);
    layer_setting layer;
    layer = new(depth);
    layer.randomize_channels(extremes);
    return layer;
  endfunction

  function automatic layer_setting quick_layer(int depth);
    layer_setting layer;
    layer = new(depth);
    layer.randomize_quick();
    return layer;
  endfunction

  function automatic layer_setting step_layer(int depth);
    layer_setting layer;
    layer = new(depth);
    layer.randomize_steps();
    return layer;
  endfunction

  function automatic layer_setting varied_layer(int depth, int count);
    layer_setting layer;
    layer = current_layer.copy();
    layer.depth = depth;
    layer.vary_channels(count, 1);
    return layer;
  endfunction

  task automatic expect_counters(string when, int csum_errors, int replays, int faults);
    ring_frame_t frames[$];
    int values[$];
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_CSUM_ERRORS, 0));
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_REPLAYS, 0));
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_FAULTS, 0));
    ring_reads(frames, values);
    expect_value({when, ": CSUM_ERRORS"}, values[0], csum_errors);
    expect_value({when, ": REPLAYS"}, values[1], replays);
    expect_value({when, ": FAULTS"}, values[2], faults);
  endtask

  task automatic expect_residue_errors(string when, int counts[TILES]);
    ring_frame_t frames[$];
    int values[$];
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_RES_ERRORS, 0));
    ring_reads(frames, values);
    foreach (values[t]) expect_value($sformatf("%s: RES_ERRORS of tile %0d", when, t), values[t], counts[t]);
  endtask

  // arms a tile's product flip while the engine is idle, so that the next block takes it
  task automatic arm_tile_injection(int tile, int entry, int bit_index);
    ring_frame_t frames[$];
    frames.push_back(ring_frame(0, tile, TILE_REG_INJ_ENTRY, entry));
    frames.push_back(ring_frame(0, tile, TILE_REG_INJ_BIT, bit_index));
    frames.push_back(ring_frame(0, tile, TILE_REG_INJ_ARM, 1));
    ring_writes(frames);
    expect_register($sformatf("tile %0d INJ_ARM after arming", tile), tile, TILE_REG_INJ_ARM, 1);
  endtask

  task automatic arm_top_injection(int slot, int bit_index);
    ring_frame_t frames[$];
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_INJ_SLOT, slot));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_INJ_BIT, bit_index));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_INJ_ARM, 1));
    ring_writes(frames);
    expect_register("top INJ_ARM after arming", TOP_NODE, TOP_REG_INJ_ARM, 1);
  endtask

  // arms every tile on an entry and bit of its own, and checks that writes while armed are dropped
  task automatic arm_every_tile();
    ring_frame_t frames[$];
    int values[$];
    int entry[TILES];
    int bit_index[TILES];
    foreach (entry[t]) begin
      entry[t] = $urandom_range(BEATS - 1);
      bit_index[t] = $urandom_range(43);
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ENTRY, entry[t]));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_BIT, bit_index[t]));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ARM, 1));
    end
    ring_writes(frames);

    frames.delete();
    foreach (entry[t]) begin
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ENTRY, (entry[t] + 1) % BEATS));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_BIT, 43 - bit_index[t]));
    end
    ring_writes(frames);

    frames.delete();
    for (int t = 0; t < TILES; t++) begin
      frames.push_back(ring_frame(1, t, TILE_REG_INJ_ARM, 0));
      frames.push_back(ring_frame(1, t, TILE_REG_INJ_ENTRY, 0));
      frames.push_back(ring_frame(1, t, TILE_REG_INJ_BIT, 0));
    end
    ring_reads(frames, values);
    foreach (entry[t]) begin
      expect_value($sformatf("tile %0d INJ_ARM after arming", t), values[3 * t], 1);
      expect_value($sformatf("tile %0d INJ_ENTRY written while armed", t), values[3 * t + 1], entry[t]);
      expect_value($sformatf("tile %0d INJ_BIT written while armed", t), values[3 * t + 2], bit_index[t]);
    end
  endtask

  // injection into the requantizer's steps
  localparam int FIRST_STEP_CODE = 44;
  localparam int FIRST_INERT_CODE = 48;

  int step_kinds[ENTRY_KINDS];

  function automatic block_stimulus step_block();
    block_stimulus block;
    block = new_block();
    for (int i = 0; i < 3; i++) block.quiet_slot($urandom_range(SLOTS - 1));
    return block;
  endfunction

  // arms a random set of tiles, each on an entry of the kind next in turn, for
  // the next block. A step code rejects the block once, an inert code from
  // 48 on (one of its own in each tile) leaves it alone.
  task automatic step_round(int code, int round, ref int counts[TILES]);
    block_stimulus block;
    ring_frame_t frames[$];
    int values[$];
    bit armed[TILES];
    int entry[TILES];
    int tile_code[TILES];
    int other;
    string what;
    what = $sformatf("code %0d, round %0d", code, round);
    block = step_block();
    block.rejects = code < FIRST_INERT_CODE ? 1 : 0;
    foreach (armed[t]) begin
      armed[t] = round == 0 || code >= FIRST_INERT_CODE || $urandom_range(3) != 0;
      entry[t] = block.pick_entry(t, entry_kind_t'((t + round) % ENTRY_KINDS));
      tile_code[t] = code < FIRST_INERT_CODE ? code : FIRST_INERT_CODE + (code + t) % 16;
      if (!armed[t]) continue;
      if (block.rejects != 0) step_kinds[block.entry_kind(t, entry[t])]++;
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ENTRY, entry[t]));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_BIT, tile_code[t]));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ARM, 1));
    end
    ring_writes(frames);

    // another step, another entry and a second arming, all while armed, change nothing
    if (round == 0) begin
      other = $urandom_range(TILES - 1);
      frames.delete();
      frames.push_back(ring_frame(0, other, TILE_REG_INJ_BIT,
                                  FIRST_STEP_CODE + (tile_code[other] + $urandom_range(3, 1)) % 4));
      frames.push_back(ring_frame(0, other, TILE_REG_INJ_ENTRY, (entry[other] + 1) % BEATS));
      frames.push_back(ring_frame(0, other, TILE_REG_INJ_ARM, 1));
      ring_writes(frames);
      frames.delete();
      frames.push_back(ring_frame(1, other, TILE_REG_INJ_BIT, 0));
      frames.push_back(ring_frame(1, other, TILE_REG_INJ_ENTRY, 0));
      frames.push_back(ring_frame(1, other, TILE_REG_INJ_ARM, 0));
      ring_reads(frames, values);
      expect_value($sformatf("%s: tile %0d INJ_BIT written while armed", what, other), values[0], tile_code[other]);
      expect_value($sformatf("%s: tile %0d INJ_ENTRY written while armed", what, other), values[1], entry[other]);
      expect_value($sformatf("%s: tile %0d INJ_ARM armed again", what, other), values[2], 1);
    end

    void'(add_block(block));
    void'(add_blocks(1));
    wait_drained(what);
    wait_cycles(300);
    frames.delete();
    for (int t = 0; t < TILES; t++) begin
      frames.push_back(ring_frame(1, t, TILE_REG_INJ_ARM, 0));
      frames.push_back(ring_frame(1, t, TILE_REG_RES_ERRORS, 0));
    end
    ring_reads(frames, values);
    foreach (armed[t]) begin
      if (armed[t] && block.rejects != 0) counts[t]++;
      expect_value($sformatf("%s: tile %0d INJ_ARM after the drain", what, t), values[2 * t], 0);
      expect_value($sformatf("%s: tile %0d RES_ERRORS", what, t), values[2 * t + 1], counts[t]);
    end
  endtask

  // four rounds of the step's code, then one of inert codes
  task automatic step_rounds(int step, ref int counts[TILES]);
    entry_kind_t kind;
    int code;
    code = FIRST_STEP_CODE + step;
    foreach (step_kinds[k]) step_kinds[k] = 0;
    for (int round = 0; round < 4; round++) step_round(code, round, counts);
    step_round(FIRST_INERT_CODE + 4 * step, 4, counts);
    for (int k = 0; k < ENTRY_KINDS; k++) begin
      kind = entry_kind_t'(k);
      if (step_kinds[k] == 0) fail($sformatf("code %0d changed no entry of kind %s", code, kind.name()));
      note($sformatf("code %0d changed %0d entries of kind %s", code, step_kinds[k], kind.name()));
    end
  endtask

  // a staged write to every tile while the apply holds them locked
  task automatic expect_every_tile_locked(string when);
    ring_frame_t frames[$];
    int values[$];
    int shift[TILES];
    foreach (shift[t]) begin
      shift[t] = staged_layer.channel[TILE_CHANNELS * t + t % TILE_CHANNELS].shift;
      frames.push_back(ring_frame(0, t, 8 * (t % TILE_CHANNELS) + TILE_REG_SHIFT, (shift[t] + 1) % 64));
    end
    ring_writes(frames);

    frames.delete();
    foreach (shift[t]) begin
      frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
      frames.push_back(ring_frame(1, t, 8 * (t % TILE_CHANNELS) + TILE_REG_SHIFT, 0));
    end
    ring_reads(frames, values);
    foreach (shift[t]) begin
      expect_value($sformatf("%s: tile %0d STATUS after a locked write", when, t), values[2 * t], 8'h03);
      expect_value($sformatf("%s: tile %0d staged SHIFT after a locked write", when, t), values[2 * t + 1],
                   shift[t]);
    end

    frames.delete();
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(0, t, TILE_REG_STATUS, $urandom_range(255)));
    ring_writes(frames);
    frames.delete();
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
    ring_reads(frames, values);
    foreach (values[t]) expect_value($sformatf("%s: tile %0d STATUS after clearing", when, t), values[t], 8'h01);
  endtask

  // second apply written blind behind a first one, swept in ring cycles
  int window_rounds = 0;
  int early_rounds = 0;
  int after_rounds = 0;

  task automatic apply_behind_apply(int gap);
    layer_setting layer;
    ring_frame_t frames[$];
    int gaps[$];
    int values[$];
    int next;
    int missed;
    bit locked_before;
    string state;
    string what;
    what = $sformatf("APPLY %0d idle cycles behind an ending apply", gap);
    next = blocks.size();
    layer = current_layer.copy();
    layer.depth = current_layer.depth == 8 ? 16 : 8;
    layer.vary_channels(3, 0);
    stage_layer(layer);
    ring_write(TOP_NODE, TOP_REG_APPLY_LO, (next + 1) & 8'hff);
    ring_write(TOP_NODE, TOP_REG_APPLY_HI, (((next + 1) >> 8) + 128) & 8'hff);

    // the first apply names a block 32768 ahead, so it ends late and only
    // unlocks. Every tile unlocks in the same ring cycle, and the read of tile
    // 2 passes it one cycle before the second APPLY passes tile 0, so the read
    // shows whether tile 0 was still locked one cycle before the frame.
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(0);
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_HI, (next + 1) >> 8));
    gaps.push_back(gap);
    frames.push_back(ring_frame(1, 2, TILE_REG_STATUS, 0));
    gaps.push_back(0);
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(1);
    ring_sequence(frames, gaps, values);
    locked_before = values[2] == 8'h01;

    // the tiles that the frame passed before they unlocked are tiles 0 to missed - 1
    frames.delete();
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
    ring_reads(frames, values);
    expect_value({what, ": APPLY_STATUS"}, values[0], 8'h05);
    missed = 0;
    while (missed < TILES && values[missed + 1] == 8'h00) missed++;
    for (int t = 0; t < TILES; t++)
      expect_value($sformatf("%s: tile %0d STATUS", what, t), values[t + 1], t < missed ? 8'h00 : 8'h01);
    state = locked_before ? "locked" : "unlocked";
    note($sformatf("%s: tile 2 %s one cycle before it passed tile 0, %0d tiles left unlocked", what, state, missed));

    // a frame that reaches tile 0 after its unlock locks every tile
    if (!locked_before && missed != 0)
      fail($sformatf("%s: the frame reached tile 0 after its unlock, yet %0d tiles did not lock", what, missed));
    if (locked_before && missed == 0) window_rounds++;
    if (missed != 0) early_rounds++;
    if (!locked_before) after_rounds++;

    // another APPLY frame locks the tiles that were left unlocked, and is refused
    if (missed != 0) begin
      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
      expect_register({what, ": APPLY_STATUS after one more APPLY"}, TOP_NODE, TOP_REG_APPLY_STATUS, 8'h15);
      ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    end
    expect_every_tile_locked(what);

    // block next keeps the old values, and the second apply names next + 1
    void'(add_blocks(1));
    current_layer = layer.copy();
    void'(add_blocks(2));
    wait_drained(what, 8000);
    await_apply(APPLY_TAKEN, what);
  endtask

  // the frame reaches tile 0 from four cycles before its unlock to three after.
  // Between two rounds that point moves by one cycle, or by two when the
  // unlock moves against it, so it cannot step over the unlock cycle and the
  // next when the sweep has rounds on both sides of them.
  task automatic apply_window_sweep();
    for (int gap = 3; gap <= 10; gap++) apply_behind_apply(gap);
    note($sformatf("second APPLY: %0d rounds in the cycle of tile 0's unlock or the next, %0d before, %0d after",
                   window_rounds, early_rounds, after_rounds));
    if (early_rounds == 0 || after_rounds == 0)
      fail($sformatf("the sweep did not cross the first apply's unlock: %0d rounds before, %0d after", early_rounds,
                     after_rounds));
    if (window_rounds == 0) fail("no second APPLY reached tile 0 in the cycle of its unlock or the next");
  endtask

  // apply frames that meet an ending apply with take

  // a new zero point for one channel of each tile, so that a tile that
  // misses a take shows in the outputs, in one ring write per tile
  function automatic void move_zero_points(layer_setting layer, int tiles);
    for (int t = 0; t < tiles; t++) begin
      int channel;
      int zero;
      channel = TILE_CHANNELS * t + $urandom_range(TILE_CHANNELS - 1);
      do zero = random_signed(-40, 40); while (zero == layer.channel[channel].zero);
      layer.channel[channel].zero = zero;
    end
  endfunction

  function automatic layer_setting every_tile_layer(int depth);
    layer_setting layer;
    layer = current_layer.copy();
    layer.depth = depth;
    move_zero_points(layer, TILES);
    return layer;
  endfunction

  task automatic write_apply_block(int block);
    ring_frame_t frames[$];
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_LO, block & 8'hff));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_HI, (block >> 8) & 8'hff));
    ring_writes(frames);
  endtask

  // APPLY_STATUS first, then the STATUS of tiles 0 to 11
  task automatic read_apply_state(output int values[$]);
    ring_frame_t frames[$];
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
    ring_reads(frames, values);
  endtask

  // a pending command with tile 0 unlocked is the third case
  function automatic bit third_case(int values[$]);
    return values[0] >= 0 && values[0][0] && values[1] == 8'h00;
  endfunction

  // the tiles that the frame passed while they were still locked read 0, the rest 1
  function automatic int unlocked_tiles(string what, int values[$], int status);
    int missed;
    missed = 0;
    expect_value({what, ": APPLY_STATUS with tiles left unlocked"}, values[0], status);
    while (missed < TILES && values[missed + 1] == 8'h00) missed++;
    for (int t = missed; t < TILES; t++)
      expect_value($sformatf("%s: tile %0d STATUS behind %0d unlocked tiles", what, t, missed), values[t + 1], 8'h01);
    return missed;
  endfunction

  // bit 0 must fall within the given number of reads, with the outcome and
  // refused bit expected, and every tile then unlocks
  task automatic await_outcome(int expected, int reads, string what);
    int value;
    int tries;
    int values[$];
    tries = 0;
    do begin
      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
      tries++;
    end while (value >= 0 && value[0] && tries < reads);
    if (value >= 0 && expected[4] && !value[4])
      fail($sformatf("%s: APPLY frame not refused, APPLY_STATUS %02h", what, value));
    if (value < 0 || value[0]) begin
      string text;
      fail($sformatf("%s: apply still pending after %0d reads, APPLY_STATUS %02h", what, tries, value));
      read_apply_state(values);
      text = "";
      for (int t = 0; t < TILES; t++) text = {text, $sformatf(" %02h", values[t + 1])};
      note($sformatf("%s: STATUS of tiles 0 to 11:%s", what, text));
      return;
    end
    if (value != expected)
      fail($sformatf("%s: APPLY_STATUS %02h as bit 0 fell, expected %02h", what, value, expected));

    // tiles unlock in the ring cycle in which bit 0 falls or in the next
    read_apply_state(values);
    for (int t = 0; t < TILES; t++)
      expect_value($sformatf("%s: tile %0d STATUS after the apply ended", what, t), values[t + 1], 8'h00);
  endtask

  // new staged values in one channel of each unlocked tile, which the command copies at its take
  task automatic stage_unlocked_tiles(int missed);
    layer_setting layer;
    layer = staged_layer.copy();
    move_zero_points(layer, missed);
    stage_layer(layer);
  endtask

  localparam int SECOND_REFUSED = 0;
  localparam int SECOND_NEW = 1;
  localparam int SECOND_THIRD_CASE = 2;

  // checks what became of frame B, which met a command for a block that had
  // not started. With take that block is still to come and B's own command
  // is taken, else it has started and B's command is late.
  task automatic second_frame_outcome(input int values[$], input bit take, input string what, output int outcome);
    int missed;
    if (third_case(values)) begin
      outcome = SECOND_THIRD_CASE;
      missed = unlocked_tiles(what, values, 8'h03);
      note($sformatf("%s: third case, %0d tiles left unlocked", what, missed));
      stage_unlocked_tiles(missed);
      if (take) current_layer = staged_layer.copy();

      // one more APPLY locks them and is refused, and only then does the command end
      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
      await_outcome(take ? 8'h12 : 8'h14, 40, {what, ", one more APPLY"});
    end else if (values[0] >= 0 && values[0][4]) begin
      outcome = SECOND_REFUSED;
      note($sformatf("%s: refused", what));
      await_outcome(8'h12, 40, what);
    end else begin
      outcome = SECOND_NEW;
      if (values[0] >= 0 && values[0][0])
        for (int t = 0; t < TILES; t++)
          expect_value($sformatf("%s: tile %0d STATUS while the new command is pending", what, t), values[t + 1],
                       8'h01);
      note($sformatf("%s: new command with every tile locked", what));
      await_outcome(take ? 8'h02 : 8'h04, 40, what);
    end
    ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
  endtask

  // frames A and B for block next, B "spacing" ring cycles after A, with the
  // engine idle and block next not yet sent
  task automatic apply_pair(layer_setting layer, int spacing, output int values[$]);
    ring_frame_t frames[$];
    int gaps[$];
    int replies[$];
    stage_layer(layer);
    write_apply_block(blocks.size());
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(spacing - 3);
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(1);
    ring_sequence(frames, gaps, replies);
    read_apply_state(values);
  endtask

  int taken_rounds[3];

  task automatic apply_taken_round(int spacing);
    layer_setting layer;
    int values[$];
    int outcome;
    string what;
    what = $sformatf("APPLY %0d ring cycles behind an APPLY taken at once", spacing);
    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
    apply_pair(layer, spacing, values);
    current_layer = layer.copy();

    second_frame_outcome(values, 1, what, outcome);
    taken_rounds[outcome]++;
    void'(add_blocks(2));
    wait_drained(what, 8000);
  endtask

  // a core reset while a command waits for tiles that its frame passed locked
  task automatic apply_reset_round(int spacing);
    layer_setting layer;
    int values[$];
    int missed;
    bit act_seen;
    bit wgt_seen;
    longint deadline;
    string what;
    what = $sformatf("core reset with APPLY %0d ring cycles behind an APPLY taken at once", spacing);
    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
    apply_pair(layer, spacing, values);
    current_layer = layer.copy();
    if (!third_case(values)) begin
      fail($sformatf("%s: APPLY_STATUS %02h and tile 0 STATUS %02h, no tile left unlocked", what, values[0],
                     values[1]));
      return;
    end
    missed = unlocked_tiles(what, values, 8'h03);
    note($sformatf("%s: %0d tiles left unlocked", what, missed));

    // core reset of six cycles
    core_reset_start();
    while (core_reset_edges < 6) @(posedge clk);
    #(clk_high * 0.5);
    rst_n = 1'b1;
    await_outcome(8'h08, 40, what);

    // apply for block 0, with new values in every tile
    current_layer = every_tile_layer(8);
    stage_layer(current_layer);
    issue_apply(0);
    await_outcome(8'h02, 40, {what, ", apply for block 0"});
    act_seen = 0;
    wgt_seen = 0;
    deadline = clk_edge + 2000;
    while (!(act_seen && wgt_seen) && clk_edge < deadline) begin
      @(posedge clk);
      act_seen |= act_ready === 1'b1;
      wgt_seen |= wgt_ready === 1'b1;
    end
    if (!act_seen || !wgt_seen)
      fail($sformatf("%s: act_ready %0s and wgt_ready %0s within 2000 cycles of the apply for block 0", what,
                     act_seen ? "rose" : "stayed low", wgt_seen ? "rose" : "stayed low"));
    void'(add_blocks(3));
    wait_drained(what, 8000);
  endtask

  int late_rounds[3];

  // frame A names block next while the source sends block next - 3. Frame B
  // is sent "offset" cycles from the edge that took the source's last beat
  // of block next - 1, and the take of block next follows that edge by about
  // the verdict time.
  task automatic apply_late_round(int offset);
    layer_setting layer;
    int values[$];
    int next;
    int outcome;
    int beats;
    longint deadline;
    string what;
    what = $sformatf("APPLY %0d cycles from the last beat before a take", offset);
    layer = every_tile_layer(current_layer.depth);
    stage_layer(layer);

    while (blocks.size() < act_block + 10) void'(add_blocks(1));
    next = blocks.size();
    write_apply_block(next);
    current_layer = layer.copy();
    void'(add_blocks(6));

    deadline = clk_edge + 20000;
    while (act_block < next - 3 && clk_edge < deadline) @(posedge clk);
    if (act_block != next - 3) begin
      fail($sformatf("%s: the source was at block %0d, not %0d, as frame A was due", what, act_block, next - 3));
      return;
    end
    ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));

    // frame B
    beats = blocks[next - 1].record.activation_beats();
    if (act_block > next - 1 || (act_block == next - 1 && act_beat >= beats + offset)) begin
      fail($sformatf("%s: the source was at block %0d beat %0d when frame A came back", what, act_block, act_beat));
      return;
    end
    if (offset < 0) begin
      while (act_block < next - 1 || (act_block == next - 1 && act_beat < beats + offset)) @(posedge clk);
    end else begin
      while (act_block < next) @(posedge clk);
      while (clk_edge < blocks[next - 1].last_activation_edge + offset) @(posedge clk);
    end
    ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
    read_apply_state(values);

    second_frame_outcome(values, 0, what, outcome);
    late_rounds[outcome]++;
  endtask

  // frame A3 behind frames A and X of an apply pair
  localparam int THIRD_WAITED = 3;

  int third_rounds[4];
  int in_flight_rounds = 0;

  // A3 enters "follow" ring cycles after X. From follow 6 on, a write of tile
  // 0's staged zero point with the value it holds goes between X and A3. Tile
  // 0 takes it only if it dropped X and unlocked within three cycles, so a
  // clear STATUS bit 1 shows that X's command waits for tile 0.
  task automatic apply_third_round(int spacing, int follow);
    layer_setting layer;
    ring_frame_t frames[$];
    int gaps[$];
    int replies[$];
    int values[$];
    int status;
    int missed;
    int outcome;
    bit marked;
    bit waited;
    string what;
    what = $sformatf("APPLY %0d ring cycles behind an APPLY %0d cycles behind an APPLY taken at once", follow,
                     spacing);
    layer = every_tile_layer(current_layer.depth == 8 ? 16 : 8);
    stage_layer(layer);
    write_apply_block(blocks.size());
    ring_write(0, TILE_REG_STATUS, 0);
    current_layer = layer.copy();

    // frames A, X, the marking write and A3
    marked = follow >= 6;
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(spacing - 3);
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(marked ? 0 : follow - 3);
    if (marked) begin
      frames.push_back(ring_frame(0, 0, TILE_REG_ZERO, layer.channel[0].zero & 8'hff));
      gaps.push_back(follow - 6);
    end
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    gaps.push_back(1);
    ring_sequence(frames, gaps, replies);

    ring_read(0, TILE_REG_STATUS, status);
    waited = marked && status >= 0 && !status[1];
    ring_write(0, TILE_REG_STATUS, 0);
    read_apply_state(values);

    if (waited) begin
      // A3 locks tile 0 on its way, so it must be refused and the command then ends
      outcome = THIRD_WAITED;
      if (follow <= 13) in_flight_rounds++;
      if (values[0] >= 0 && !values[0][4]) begin
        missed = 0;
        while (missed < TILES && values[missed + 1] == 8'h00) missed++;
        fail($sformatf("%s: X waited for tile 0, yet A3 was not refused (APPLY_STATUS %02h, %0d tiles unlocked)",
                       what, values[0], missed));
      end else begin
        note($sformatf("%s: X waited for tile 0, A3 refused", what));
      end
      await_outcome(8'h12, 20, what);
      ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    end else if (third_case(values) && values[0][4]) begin
      // A3 also passed tile 0 still locked, so one more APPLY locks it
      outcome = SECOND_THIRD_CASE;
      missed = unlocked_tiles(what, values, 8'h13);
      note($sformatf("%s: X waits for %0d tiles, A3 refused", what, missed));
      stage_unlocked_tiles(missed);
      current_layer = staged_layer.copy();
      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
      await_outcome(8'h12, 40, {what, ", one more APPLY"});
      ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    end else begin
      second_frame_outcome(values, 1, what, outcome);
    end
    third_rounds[outcome]++;
    void'(add_blocks(2));
    wait_drained(what, 8000);
  endtask

  // core reset swept across an apply's take

  localparam int SWEEP_IDLE = 0;
  localparam int SWEEP_RUNNING = 1;
  localparam int OUTCOME_KINDS = 6;
  localparam int STATUS_BURST = 10;
  localparam real RING_PERIOD_NS = 10.0;

  string sweep_names[2] = '{"idle", "running"};
  int    sweep_outcomes[OUTCOME_KINDS];
  int    sweep_failures = 0;

  // APPLY frames as the top's entry stage samples them
  int         ring_in_position = 0;
  logic [7:0] ring_in_command = '0;
  longint     apply_entry_edge = -1;
  bit         apply_written_on_entry = 0;

  // the trial's core reset, at core edge reset_edge, or reset_offset edges
  // after the next APPLY frame's address byte enters the ring when armed
  bit     reset_on_apply = 0;
  longint reset_offset = 0;
  longint reset_edge = -1;
  longint reset_release_edge = -1;
  int     reset_hold = 35;

  always @(posedge ring_clk) begin
    if (ring_in_valid !== 1'b1) begin
      ring_in_position = 0;
    end else begin
      if (ring_in_position == 0) ring_in_command = ring_in_data;
      if (ring_in_position == 1 && ring_in_command == 8'(TOP_NODE) && ring_in_data == TOP_REG_APPLY) begin
        apply_entry_edge = clk_edge;
        if (reset_on_apply) begin
          reset_edge = clk_edge + reset_offset;
          reset_on_apply = 0;
        end
        if (apply_written_on_entry) begin
          apply_written = 1;
          apply_written_on_entry = 0;
        end
      end
      ring_in_position = ring_in_position == 2 ? 0 : ring_in_position + 1;
    end
  end

  // APPLY_STATUS as read frames bring it out of the ring, with the core edge
  int         ring_out_position = 0;
  logic [7:0] ring_out_command = '0;
  logic [7:0] ring_out_address = '0;
  bit         status_watch = 0;
  longint     status_edges[$];
  int         status_values[$];

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_out_valid !== 1'b1) begin
      ring_out_position = 0;
    end else begin
      if (ring_out_position == 0) ring_out_command = ring_out_data;
      if (ring_out_position == 1) ring_out_address = ring_out_data;
      if (ring_out_position == 2 && status_watch && ring_out_command == {4'hc, TOP_NODE} &&
          ring_out_address == TOP_REG_APPLY_STATUS) begin
        status_edges.push_back(clk_edge);
        status_values.push_back(int'(ring_out_data));
      end
      ring_out_position = ring_out_position == 2 ? 0 : ring_out_position + 1;
    end
  end

  // the last trial's blocks 0 and 1 must have left before the next reset,
  // and its failures are reported in one line
  string trial_what = "";
  string trial_seen = "";
  int    trial_errors = 0;

  function automatic void close_trial();
    if (trial_what == "") return;
    if (!(engine.drained() && engine.rejects_complete()))
      trial_seen = $sformatf("%s only %0d of blocks 0 and 1 left;", trial_seen, engine.out_block);
    if (errors != trial_errors) trial_seen = {trial_seen, " blocks 0 and 1 failed their checks;"};
    if (trial_seen != "") begin
      sweep_failures++;
      fail({trial_what, ":", trial_seen.substr(0, trial_seen.len() - 2)});
    end
    trial_what = "";
  endfunction

  task automatic finish_trial();
    if (trial_what == "") return;
    wait_drained(trial_what, 4000);
    close_trial();
  endtask

  // asserted at a random point of the cycle after the given edge
  initial begin
    forever begin
      wait (reset_edge >= 0);
      if (clk_edge >= reset_edge)
        fail($sformatf("sweep reset due at core edge %0d, placed only at %0d", reset_edge, clk_edge));
      while (clk_edge < reset_edge) @(posedge clk);
      #((clk_low + clk_high) * $urandom_range(90, 10) / 100.0);
      close_trial();
      rst_n = 1'b0;
      core_reset_edges = 0;
      forget_core_state();
      #0.01;
      check_core_outputs_low("sweep reset asserted");
      repeat (reset_hold) @(posedge clk);
      #(clk_high * 0.5);
      rst_n = 1'b1;
      reset_release_edge = clk_edge;
      reset_edge = -1;
    end
  end

  function automatic longint ring_to_core(real cycles);
    return longint'(cycles * RING_PERIOD_NS / period_ns);
  endfunction

  // taken, late, cancelled, none, several, still pending
  function automatic int outcome_kind(int status);
    if (status < 0 || status[0]) return 5;
    case (status[3:1])
      3'b001: return 0;
      3'b010: return 1;
      3'b100: return 2;
      3'b000: return 3;
      default: return 4;
    endcase
  endfunction

  // a new zero point for a random channel of the tile, in the layer and as a ring write
  function automatic ring_frame_t zero_point_write(layer_setting layer, int tile);
    int channel;
    int zero;
    channel = TILE_CHANNELS * tile + $urandom_range(TILE_CHANNELS - 1);
    do zero = random_signed(-40, 40); while (zero == layer.channel[channel].zero);
    layer.channel[channel].zero = zero;
    return ring_frame(0, tile, 8 * (channel % TILE_CHANNELS) + TILE_REG_ZERO, zero & 8'hff);
  endfunction

  function automatic bit ended_after_reset();
    if (status_values.size() == 0) return 0;
    return status_edges[$] > reset_release_edge && !status_values[$][0];
  endfunction

  // one apply without a reset, with reads of APPLY_STATUS back to back
  // behind it, widens the span from the last read that saw it pending to the
  // first that saw it ended, in core edges from the sweep's reference
  task automatic sweep_measure(int sweep, int delay, ref longint last_pending, ref longint first_ended);
    ring_frame_t frames[$];
    int gaps[$];
    int values[$];
    longint reference;
    int next;
    bit ended;
    next = blocks.size();
    status_edges.delete();
    status_values.delete();

    // in the running sweep block N's beats come with gaps, so that its last
    // beat is taken after the reads have entered the ring
    if (sweep == SWEEP_IDLE) begin
      frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_LO, next & 8'hff));
      gaps.push_back(0);
      frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
      gaps.push_back(delay);
    end else begin
      write_apply_block(next + 1);
      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
      act_gap_percent = 100;
      act_gap_max = 20;
      void'(add_blocks(1));
      repeat (delay) @(posedge ring_clk);
    end
    for (int i = 0; i < STATUS_BURST; i++) begin
      frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
      gaps.push_back(0);
    end
    gaps[gaps.size() - 1] = 1;
    ring_sequence(frames, gaps, values);
    act_gap_percent = 0;
    act_gap_max = 1;

    reference = sweep == SWEEP_IDLE ? apply_entry_edge : blocks[next].last_activation_edge;
    ended = 0;
    foreach (status_values[i]) begin
      if (ended) break;
      ended = !status_values[i][0];
      if (!ended && status_edges[i] - reference > last_pending) last_pending = status_edges[i] - reference;
      if (ended && (first_ended < 0 || status_edges[i] - reference < first_ended))
        first_ended = status_edges[i] - reference;
    end
    if (!ended || reference < 0 || status_values[$] != 8'h02)
      fail($sformatf("reset sweep %s: apply without a reset not seen to end taken (%0d reads, last %02h)",
                     sweep_names[sweep], status_values.size(), status_values.size() != 0 ? status_values[$] : -1));
    wait_drained({"reset sweep ", sweep_names[sweep], ", apply without a reset"}, 4000);
  endtask

  // an apply with a core reset "offset" core cycles after the sweep's
  // reference, the checks that follow, and blocks 0 and 1 with new staged
  // values, whose results are checked as they leave during the next trial
  task automatic sweep_trial(int sweep, int offset);
    ring_frame_t frames[$];
    int gaps[$];
    int values[$];
    int tiles[2];
    int status;
    int tries;
    int kind;
    int next;
    bit clear[TILES];
    longint deadline;
    longint lead;
    string what;
    string seen;
    what = $sformatf("reset sweep %s, offset %0d", sweep_names[sweep], offset);
    if (sweep == SWEEP_RUNNING) what = {what, offset % 2 ? ", blocks N to N + 2 sent" : ", block N alone"};
    seen = "";
    reset_hold = $urandom_range(37, 33);
    foreach (clear[t]) clear[t] = 0;
    status_edges.delete();
    status_values.delete();

    // one staged zero point, then the apply
    next = blocks.size();
    frames.push_back(zero_point_write(staged_layer, $urandom_range(TILES - 1)));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_LO, sweep == SWEEP_IDLE ? next : next + 1));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    if (sweep == SWEEP_IDLE) begin
      // the APPLY frame reaches the core well after block 1, whose first
      // result has left, has no more to send. A read of APPLY_STATUS follows
      // it, spaced to pass the top's node a few cycles after the reset ends.
      deadline = clk_edge + 4000;
      while (trial_what != "" && first_beat_edge.size() < 2 && clk_edge < deadline) @(posedge clk);
      frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
      gaps = '{0, 0, 0, 1};
      gaps[2] = int'($ceil(real'(offset + reset_hold) * period_ns / RING_PERIOD_NS)) - 13;
      if (gaps[2] < 0) gaps[2] = 0;
      reset_offset = offset;
      reset_on_apply = 1;
      ring_sequence(frames, gaps, values);
      current_layer = staged_layer.copy();
    end else begin
      // the apply waits for block N, so it is written while the last trial's blocks leave
      ring_writes(frames);
      finish_trial();
      void'(add_blocks(1));
      current_layer = staged_layer.copy();
      if (offset % 2) void'(add_blocks(2));
      deadline = clk_edge + 4000;
      while (blocks[next].last_activation_edge < 0 && clk_edge < deadline) @(posedge clk);
      if (blocks[next].last_activation_edge < 0) begin
        fail({what, ": the last beat of block N was not taken"});
        reset_edge = clk_edge + 2;
      end else begin
        reset_edge = blocks[next].last_activation_edge + offset;
      end
      lead = reset_edge + reset_hold - ring_to_core(13);
      while (clk_edge < lead) @(posedge clk);
      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, status);
    end

    // the apply ends with one outcome once the core is out of reset
    wait (reset_edge < 0 && !reset_on_apply);
    tries = 1;
    while (!ended_after_reset() && tries < 40) begin
      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, status);
      tries++;
    end
    status = status_values.size() != 0 ? status_values[$] : -1;
    kind = outcome_kind(status);
    sweep_outcomes[kind]++;
    if (kind > 2) seen = $sformatf(" APPLY_STATUS %02h after %0d reads;", status, tries);

    // staged writes to two tiles, every tile's lock and dropped-write bits,
    // the apply for block 0, the values read back and, once the apply has had
    // time to end, APPLY_STATUS. Blocks 0 and 1 wait at the sources meanwhile.
    frames.delete();
    gaps.delete();
    tiles[0] = $urandom_range(TILES - 1);
    tiles[1] = (tiles[0] + $urandom_range(TILES - 1, 1)) % TILES;
    foreach (tiles[i]) frames.push_back(zero_point_write(staged_layer, tiles[i]));
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_STATUS, 0));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY_LO, 0));
    frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, $urandom_range(255)));
    foreach (tiles[i]) frames.push_back(ring_frame(1, tiles[i], frames[i].address, 0));
    frames.push_back(ring_frame(1, TOP_NODE, TOP_REG_APPLY_STATUS, 0));
    foreach (frames[i]) gaps.push_back(0);
    gaps[frames.size() - 2] = 2;
    gaps[frames.size() - 1] = 1;
    current_layer = staged_layer.copy();
    apply_written_on_entry = 1;
    void'(add_blocks(2));
    ring_sequence(frames, gaps, values);
    for (int t = 0; t < TILES; t++) begin
      if (values[2 + t] != 0) seen = $sformatf("%s tile %0d STATUS %02h;", seen, t, values[2 + t]);
      if (values[2 + t] > 0 && values[2 + t][1]) clear[t] = 1;
    end

    // a dropped write is reported once: the model takes the value read back,
    // which reaches blocks 0 and 1 before their first results leave
    foreach (tiles[i]) begin
      int read;
      int channel;
      read = values[4 + TILES + i];
      channel = TILE_CHANNELS * tiles[i] + frames[i].address / 8;
      if (read != int'(frames[i].data)) begin
        seen = $sformatf("%s tile %0d ZERO of channel %0d read %02h after a write of %02h;", seen, tiles[i], channel,
                         read, frames[i].data);
        if (read >= 0) begin
          staged_layer.channel[channel].zero = int'($signed(8'(read)));
          for (int b = blocks.size() - 2; b < blocks.size(); b++)
            blocks[b].record.params[channel].zero = staged_layer.channel[channel].zero;
        end
      end
    end
    current_layer = staged_layer.copy();

    status = values[$];
    tries = 1;
    while (status >= 0 && status[0] && tries < 40) begin
      ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, status);
      tries++;
    end
    if (status != 8'h02) seen = $sformatf("%s apply for block 0 ended with APPLY_STATUS %02h;", seen, status);
    frames.delete();
    foreach (clear[t])
      if (clear[t]) frames.push_back(ring_frame(0, t, TILE_REG_STATUS, 0));
    if (frames.size() != 0) ring_writes(frames);
    trial_what = what;
    trial_seen = seen;
    trial_errors = errors;
  endtask

  function automatic longint block_interval(int first, int last);
    longint worst;
    worst = 0;
    if (first_beat_edge.size() <= last) begin
      fail($sformatf("only %0d blocks left, %0d needed for the measure", first_beat_edge.size(), last + 1));
      return 0;
    end
    for (int b = first + 1; b <= last; b++)
      if (first_beat_edge[b] - first_beat_edge[b - 1] > worst) worst = first_beat_edge[b] - first_beat_edge[b - 1];
    return worst;
  endfunction

  // tests

  task automatic test_workload();
    longint cycles;
    int depth;
    depth = 576;
    start_run(random_layer(depth, 0));
    out_mode = OUT_ALWAYS;
    void'(add_blocks(8));
    wait_drained("workload");
    cycles = block_interval(2, 7);
    figure("depth", depth);
    figure("slots", SLOTS);
    figure("block_cycles", cycles);
    if (cycles > depth * SLOTS / 8 + 5 * SLOTS + 9)
      fail($sformatf("block time %0d cycles, limit %0d", cycles, depth * SLOTS / 8 + 5 * SLOTS + 9));
    expect_counters("workload", 0, 0, 0);
  endtask

  task automatic test_stalls();
    longint cycles;
    longint limit;
    int toggled;
    int steady;
    start_run(random_layer(8, 0));

    // block 1 follows block 0 at once, and nothing leaves until block 0 has long committed
    out_mode = OUT_LOW;
    void'(add_blocks(2));
    while (act_block == 0 && act_beat == 0 && clk_edge < 20000 && !finished) @(posedge clk);
    wait_cycles(400);
    if (beats_received != 0) fail("an output beat was taken while out_ready was low");
    out_mode = OUT_ALWAYS;
    wait_drained("second block behind a held release");

    out_mode = OUT_STALLS;
    void'(add_blocks(12));
    void'(add_bad_block(1));
    void'(add_blocks(9));
    void'(add_bad_block(1, 0));
    void'(add_blocks(7));
    wait_drained("stalls");
    if (engine.out_block != 32) fail("not every stalled block left");

    out_mode = OUT_TOGGLE;
    toggled = first_beat_edge.size();
    void'(add_blocks(16));
    wait_drained("toggling out_ready");
    cycles = block_interval(toggled + 4, toggled + 15);
    figure("block_cycles_k8", cycles);

    // two cycles a beat while out_ready toggles, and the release overlaps the next block
    limit = 9 * SLOTS + 9;
    if (cycles > limit) fail($sformatf("block time with out_ready toggling %0d cycles, limit %0d", cycles, limit));

    out_mode = OUT_ALWAYS;
    steady = first_beat_edge.size();
    void'(add_blocks(10));
    wait_drained("full rate at K = 8");
    cycles = block_interval(steady + 3, steady + 9);
    note($sformatf("block time at K = 8 with out_ready high: %0d cycles", cycles));
    limit = SLOTS + 5 * SLOTS + 9;
    if (cycles > limit) fail($sformatf("block time at K = 8 %0d cycles, limit %0d", cycles, limit));
    expect_counters("stalls", 2, 2, 0);
  endtask

  task automatic test_params();
    layer_setting layer;
    int first;
    act_gap_percent = 15;
    act_gap_max = 4;
    wgt_gap_percent = 15;
    wgt_gap_max = 4;
    extra_weight_beats = 1;
    out_mode = OUT_RANDOM;
    start_run(random_layer(8, 1));
    expect_staged("params, first layer");
    void'(add_blocks(6));

    for (int i = 0; i < 3; i++) begin
      layer = varied_layer(8, 8);
      first = blocks.size();
      change_layer(layer, first);
      void'(add_blocks(6));
      await_apply(APPLY_TAKEN, $sformatf("layer %0d", i + 1));
    end

    layer = varied_layer(4096, 24);
    first = blocks.size();
    change_layer(layer, first);
    void'(add_blocks(1));
    await_apply(APPLY_TAKEN, "layer at K = 4096");
    wait_drained("params");
    expect_counters("params", 0, 0, 0);
  endtask

  task automatic test_checksum();
    layer_setting late_layer;
    int index;
    out_mode = OUT_RANDOM;
    replay_delay_max = 12;
    start_run(quick_layer(64));
    void'(add_blocks(1));
    void'(add_bad_block(1));
    void'(add_blocks(1));
    void'(add_bad_block(1, 3, 1, 1));
    void'(add_blocks(1));
    wait_drained("wrong column sums");

    // top injection at the last slot, with a write while armed that must be dropped
    arm_top_injection(SLOTS - 1, $urandom_range(35));
    ring_write(TOP_NODE, TOP_REG_INJ_SLOT, 0);
    expect_register("INJ_SLOT written while armed", TOP_NODE, TOP_REG_INJ_SLOT, SLOTS - 1);
    replay_hold = 1;
    index = add_rejected_block(1);
    blocks[index].measure_verdict = 1;
    void'(add_blocks(1));

    // new values named for the block that waits for its replay are late and change nothing
    wait_for(replay_seen, "replay request after the top injection", 20000);
    late_layer = current_layer.copy();
    for (int i = 0; i < 4; i++) late_layer.channel[$urandom_range(CHANNELS - 1)].zero = random_signed(-60, 60);
    stage_layer(late_layer);
    apply_now(index, APPLY_LATE, "apply for a block that waits for its replay");
    replay_hold = 0;
    wait_drained("top injection at the last slot");
    expect_register("top INJ_ARM after the flip", TOP_NODE, TOP_REG_INJ_ARM, 0);
    if (verdict_cycles.size() != 3) fail($sformatf("%0d verdicts measured, 3 expected", verdict_cycles.size()));
    else figure("verdict_cycles", verdict_cycles[2]);

    // the top bit of slot 0, answered at once
    replay_ready_always = 1;
    arm_top_injection(0, 35);
    index = add_rejected_block(1);
    blocks[index].measure_verdict = 1;
    void'(add_blocks(1));
    wait_drained("top injection at slot 0");
    replay_ready_always = 0;

    foreach (verdict_cycles[i])
      if (verdict_cycles[i] > SLOTS + 9)
        fail($sformatf("verdict %0d cycles after the last accumulate, limit %0d", verdict_cycles[i], SLOTS + 9));
    if (verdict_cycles.size() != 4) fail($sformatf("%0d verdicts measured, 4 expected", verdict_cycles.size()));
    wait_cycles(300);
    expect_counters("checksum", 4, 4, 0);
  endtask

  task automatic test_product();
    int counts[TILES];
    int tile;
    int entry;
    int first;
    longint deadline;
    ring_frame_t frames[$];
    int values[$];
    foreach (counts[t]) counts[t] = 0;
    out_mode = OUT_RANDOM;
    start_run(step_layer(16));
    void'(add_blocks(2));
    wait_drained("before injection");
    step_rounds(0, counts);

    // flips of product bits
    for (int i = 0; i < 3; i++) begin
      tile = $urandom_range(TILES - 1);
      entry = i == 0 ? BEATS - 1 : int'($urandom_range(BEATS - 1));
      arm_tile_injection(tile, entry, i == 1 ? 43 : int'($urandom_range(43)));
      ring_write(tile, TILE_REG_INJ_ENTRY, (entry + 1) % BEATS);
      expect_register("INJ_ENTRY written while armed", tile, TILE_REG_INJ_ENTRY, entry);
      void'(add_rejected_block(1));
      void'(add_blocks(1));
      wait_drained($sformatf("residue injection %0d", i));
      counts[tile]++;
      wait_cycles(300);
      expect_register($sformatf("tile %0d INJ_ARM after the flip", tile), tile, TILE_REG_INJ_ARM, 0);
      expect_register($sformatf("tile %0d RES_ERRORS", tile), tile, TILE_REG_RES_ERRORS, counts[tile]);
    end

    // with out_ready low, the collector's nine credits hold the drain of block
    // n + 1 at entry 9 until block n leaves. Every tile is armed for entry 8
    // there, which block n + 1 has drained, so the flip lands in block n + 2
    // and not on entry 10, which is still to come in block n + 1.
    out_mode = OUT_LOW;
    first = add_blocks(2) - 2;
    void'(add_rejected_block(1));
    void'(add_blocks(1));
    deadline = clk_edge + 20000;
    while (act_block <= first + 1 && clk_edge < deadline && !finished) @(posedge clk);
    wait_cycles(300);
    frames.delete();
    for (int t = 0; t < TILES; t++) begin
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ENTRY, 8));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_BIT, $urandom_range(43)));
      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ARM, 1));
    end
    ring_writes(frames);
    wait_cycles(200);
    frames.delete();
    for (int t = 0; t < TILES; t++) frames.push_back(ring_frame(1, t, TILE_REG_INJ_ARM, 0));
    ring_reads(frames, values);
    foreach (values[t]) expect_value($sformatf("tile %0d INJ_ARM while the drain waits", t), values[t], 1);
    out_mode = OUT_RANDOM;
    wait_drained("injection while the drain waits for the release");
    foreach (counts[t]) counts[t]++;
    wait_cycles(300);

    expect_residue_errors("product", counts);
    expect_counters("product", 0, 8, 0);
  endtask

  task automatic test_step(int step);
    int counts[TILES];
    foreach (counts[t]) counts[t] = 0;
    out_mode = OUT_RANDOM;
    start_run(step_layer(16));
    step_rounds(step, counts);
    expect_residue_errors($sformatf("code %0d", FIRST_STEP_CODE + step), counts);
    expect_counters($sformatf("code %0d", FIRST_STEP_CODE + step), 0, 4, 0);
  endtask

  task automatic test_reject_busy();
    layer_setting layer;
    int taken_before;
    out_mode = OUT_ALWAYS;
    replay_wait_mode = WAIT_HOLD;
    replay_delay_max = 20;
    start_run(quick_layer(8));

    // checksum reject of block 0 while both sources hold beats of block 1
    arm_top_injection($urandom_range(SLOTS - 1), $urandom_range(35));
    void'(add_rejected_block(1));
    void'(add_blocks(2));
    wait_drained("checksum reject with held beats");
    if (held_across_replay == 0) fail("the source held no beat of block 1 across replay_valid");
    expect_counters("checksum reject with held beats", 1, 1, 0);

    // the replay handshake comes 100 cycles late, with both sources still offering
    replay_delay_min = 100;
    replay_delay_max = 100;
    arm_top_injection($urandom_range(SLOTS - 1), $urandom_range(35));
    void'(add_rejected_block(1));
    void'(add_blocks(2));
    wait_drained("late replay handshake");
    replay_delay_min = 0;
    replay_delay_max = 20;
    expect_counters("late replay handshake", 2, 2, 0);

    // residue and checksum rejects while both streams run at full rate
    layer = current_layer.copy();
    layer.depth = 64;
    change_layer(layer, blocks.size());
    taken_before = taken_at_replay_edge;
    held_across_replay = 0;
    arm_tile_injection($urandom_range(TILES - 1), $urandom_range(BEATS - 1), $urandom_range(43));
    void'(add_rejected_block(1));
    void'(add_blocks(2));
    void'(add_bad_block(1));
    void'(add_blocks(3));
    void'(add_bad_block(1));
    void'(add_blocks(1));
    void'(add_bad_block(1, 0));
    void'(add_blocks(2));
    wait_drained("rejects under full-rate streams");
    await_apply(APPLY_TAKEN, "depth 64");
    if (held_across_replay < 3)
      fail($sformatf("the source held a beat of a later block across replay_valid only %0d times", held_across_replay));
    note($sformatf("beats taken at the edge that raised replay_valid: %0d", taken_at_replay_edge - taken_before));
    if (taken_at_replay_edge == taken_before) fail("no beat was taken at the edge that raised replay_valid");
    expect_counters("reject_busy", 5, 6, 0);
  endtask

  task automatic test_fault();
    layer_setting layer;
    int counts[TILES];
    int tile;
    int entry;
    int value;
    int tries;
    foreach (counts[t]) counts[t] = 0;
    out_mode = OUT_ALWAYS;
    start_run(quick_layer(32));
    void'(add_blocks(3));
    void'(add_bad_block(2, -1, 0));
    void'(add_blocks(2));

    // block 2 has committed and waits at the output while block 3 fails twice
    while (first_beat_edge.size() < 3 && clk_edge < 20000 && !finished) @(posedge clk);
    out_mode = OUT_LOW;
    wait_for(fault_seen, "fault after a failed retry", 20000);
    fault_offers = 0;
    wait_cycles(400);
    if (fault_offers < 300) fail($sformatf("the sources offered beats in only %0d cycles after fault", fault_offers));
    if (engine.out_block != 2) fail($sformatf("%0d blocks had left when fault rose, 2 expected", engine.out_block));
    out_mode = OUT_ALWAYS;
    wait_drained("committed blocks after fault");
    if (engine.out_block != 3) fail($sformatf("%0d blocks left before the fault, 3 expected", engine.out_block));
    if (fault !== 1'b1) fail("fault fell");
    wait_cycles(300);
    expect_counters("after the checksum fault", 2, 1, 1);

    // residue fault: the flip is armed again while the replay request waits
    core_reset_start();
    core_reset_end();
    wait_cycles(10);
    if (fault !== 1'b0) fail("fault still high after the core reset");
    apply_now(0, APPLY_TAKEN, "apply after the fault");
    void'(add_blocks(1));
    wait_drained("block after the fault");
    tile = $urandom_range(TILES - 1);
    entry = $urandom_range(BEATS - 1);
    arm_tile_injection(tile, entry, $urandom_range(43));
    replay_hold = 1;
    void'(add_rejected_block(2));
    void'(add_blocks(1));
    wait_for(replay_seen, "replay request after the first flip", 20000);
    tries = 0;
    do begin
      ring_read(tile, TILE_REG_INJ_ARM, value);
      tries++;
    end while (value != 0 && tries < 20);
    arm_tile_injection(tile, entry, $urandom_range(43));
    replay_hold = 0;
    wait_for(fault_seen, "fault after the second flip", 20000);
    wait_drained("after the residue fault");
    counts[tile] = 2;
    wait_cycles(300);
    expect_counters("after the residue fault", 2, 2, 2);
    expect_residue_errors("after the residue fault", counts);

    core_reset_pulse();
    apply_now(0, APPLY_TAKEN, "apply after the second fault");
    void'(add_blocks(2));
    wait_drained("blocks after the second fault");

    // FAULTS counts on past 64, with one fault after each core reset
    layer = current_layer.copy();
    layer.depth = 8;
    stage_layer(layer);
    current_layer = layer.copy();
    for (int i = 0; i < 63 && !finished; i++) begin
      core_reset_pulse();
      void'(add_bad_block(2, -1, 0));
      apply_written = 1;
      ring_write(TOP_NODE, TOP_REG_APPLY, $urandom_range(255));
      wait_for(fault_seen, $sformatf("fault %0d", i + 3), 3000);

      // a core reset may drop an event still crossing, so the fault and the second checksum error get time to land
      repeat (8) @(posedge ring_clk);
    end
    expect_counters("after 65 faults", 128, 65, 65);
  endtask

  task automatic test_layer();
    layer_setting old_layer;
    layer_setting new_layer;
    layer_setting late_layer;
    int first;
    int value;
    int late;
    old_layer = random_layer(256, 0);
    current_layer = old_layer;
    new_layer = varied_layer(16, 16);
    out_mode = OUT_RANDOM;
    start_run(old_layer);

    // staged values wait in the tiles while the old layer runs
    stage_layer(new_layer);
    first = 8;
    void'(add_blocks(first - 1));
    void'(add_bad_block(1));
    issue_apply(first);
    current_layer = new_layer.copy();
    void'(add_blocks(4));

    // refused second apply, and a staged write dropped while locked
    ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
    if ((value & 8'h11) != 8'h01) fail($sformatf("APPLY_STATUS %h while the apply waits, expected pending", value));
    ring_write(TOP_NODE, TOP_REG_APPLY, 0);
    ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
    if ((value & 8'h11) != 8'h11) fail($sformatf("APPLY_STATUS %h after a refused apply", value));
    ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    expect_every_tile_locked("apply behind a rejected block");
    ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
    if ((value & 8'h11) != 8'h01) fail($sformatf("APPLY_STATUS %h after clearing the refused bit", value));
    await_apply(APPLY_TAKEN, "apply behind a rejected block");
    wait_drained("layer change behind a rejected block");

    // late applies, for a block that has left and for one too far ahead
    late_layer = varied_layer(32, 16);
    stage_layer(late_layer);
    void'(add_blocks(3));
    late = blocks.size() - 4;
    apply_now(late, APPLY_LATE, "apply for a block that has started");
    apply_now(blocks.size() + 32768, APPLY_LATE, "apply 32768 blocks ahead");
    void'(add_blocks(2));
    wait_drained("after late applies");

    // the apply frame right behind a write to tile 11 still takes that write
    late_layer.channel[CHANNELS - 1].multiplier = (late_layer.channel[CHANNELS - 1].multiplier + 12345) % 65536;
    late_layer.channel[CHANNELS - 1].zero = (late_layer.channel[CHANNELS - 1].zero + 128 + 77) % 256 - 128;
    first = blocks.size();
    ring_write(TOP_NODE, TOP_REG_APPLY_LO, first & 8'hff);
    ring_write(TOP_NODE, TOP_REG_APPLY_HI, first >> 8);
    begin
      ring_frame_t frames[$];
      add_channel_frames(frames, CHANNELS - 1, late_layer.channel[CHANNELS - 1], staged_layer.channel[CHANNELS - 1],
                         1);
      frames.push_back(ring_frame(0, TOP_NODE, TOP_REG_APPLY, 0));
      ring_writes(frames);
    end
    staged_layer = late_layer.copy();
    current_layer = late_layer.copy();
    void'(add_blocks(3));
    await_apply(APPLY_TAKEN, "apply right behind a tile 11 write");
    wait_drained("layer");
    expect_counters("layer", 1, 1, 0);

    apply_window_sweep();
  endtask

  task automatic test_counters();
    int counts[TILES];
    foreach (counts[t]) counts[t] = 0;
    out_mode = OUT_RANDOM;
    start_run(quick_layer(8));
    void'(add_blocks(2));
    void'(add_bad_block(1));
    void'(add_blocks(1));
    void'(add_bad_block(1));
    void'(add_bad_block(1, 0));
    void'(add_blocks(2));
    wait_drained("checksum rejects");

    // every tile flips one entry of the same drain, twice
    for (int round = 1; round <= 2; round++) begin
      arm_every_tile();
      void'(add_rejected_block(1));
      void'(add_blocks(1));
      wait_drained($sformatf("residue errors in every tile, round %0d", round));
      foreach (counts[t]) counts[t]++;
    end
    wait_cycles(300);
    expect_counters("after the errors", 3, 5, 0);
    expect_residue_errors("after the errors", counts);

    // a core reset alone keeps every count
    void'(add_blocks(4));
    wait_cycles(300);
    core_reset_pulse();
    wait_cycles(300);
    expect_counters("after a core reset", 3, 5, 0);
    expect_residue_errors("after a core reset", counts);
    apply_now(0, APPLY_TAKEN, "apply after the core reset");

    // a ring reset alone clears them, and the core runs on
    void'(add_blocks(4));
    wait_cycles(150);
    ring_reset_start();
    ring_reset_end();
    repeat (30) @(posedge ring_clk);
    foreach (counts[t]) counts[t] = 0;
    expect_counters("after a ring reset", 0, 0, 0);
    expect_residue_errors("after a ring reset", counts);
    wait_drained("blocks across the ring reset");

    // a write clears a counter
    void'(add_bad_block(1));
    void'(add_blocks(1));
    wait_drained("one more reject");
    wait_cycles(300);
    expect_counters("one more reject", 1, 1, 0);
    ring_write(TOP_NODE, TOP_REG_CSUM_ERRORS, $urandom_range(255));
    expect_counters("after clearing CSUM_ERRORS", 0, 1, 0);

    // events that come while the ring clock stands still wait on the core side, and each is counted once
    arm_every_tile();
    ring_clock_stopped = 1;
    void'(add_rejected_block(1));
    void'(add_bad_block(1));
    void'(add_bad_block(1));
    void'(add_blocks(1));
    void'(add_bad_block(1, 0));
    wait_drained("rejects with the ring clock stopped");
    ring_clock_stopped = 0;
    repeat (80) @(posedge ring_clk);
    foreach (counts[t]) counts[t] = 1;
    expect_counters("after the ring clock stopped", 3, 5, 0);
    expect_residue_errors("after the ring clock stopped", counts);
  endtask

  task automatic test_resets();
    int value;
    out_mode = OUT_RANDOM;
    start_run(quick_layer(64));
    register_checks();
    void'(add_blocks(6));

    // core reset in mid-traffic, once the block index has moved on from 0
    while (engine.out_block < 2 && clk_edge < 20000 && !finished) @(posedge clk);
    wait_cycles(120);
    core_reset_start();
    void'(add_bad_block(1, 1));
    void'(add_blocks(2));
    core_reset_end();
    wait_cycles(400);
    if (act_block != 0 || act_beat != 0 || wgt_block != 0 || wgt_index != 0)
      fail("a beat was taken before the apply for block 0");
    apply_now(0, APPLY_TAKEN, "apply after a core reset");
    wait_drained("core reset in mid-traffic");
    if (replay_requests != 1) fail($sformatf("%0d replay requests, 1 expected", replay_requests));

    // an apply written during a core reset is cancelled, and the streams stay stopped
    void'(add_blocks(3));
    wait_cycles(100);
    core_reset_start();
    void'(add_blocks(2));
    issue_apply(0);
    apply_written = 0;
    repeat (4) @(posedge ring_clk);
    core_reset_end();
    await_apply(APPLY_CANCELLED, "apply during a core reset");
    wait_cycles(300);
    if (act_block != 0 || act_beat != 0 || wgt_block != 0 || wgt_index != 0)
      fail("a beat was taken after a cancelled apply");
    apply_now(0, APPLY_TAKEN, "apply after the cancelled one");
    wait_drained("after the cancelled apply");

    expect_counters("after a cancelled apply", 1, 1, 0);

    // a ring reset drops an apply that waits for a block the stopped core never reaches
    core_reset_pulse();
    void'(add_blocks(2));
    issue_apply(5);
    ring_read(TOP_NODE, TOP_REG_APPLY_STATUS, value);
    if (value < 0 || !value[0]) fail($sformatf("APPLY_STATUS %h while the apply for block 5 waits", value));
    ring_reset_start();
    ring_reset_end();
    repeat (30) @(posedge ring_clk);
    if (act_block != 0 || act_beat != 0 || wgt_block != 0 || wgt_index != 0)
      fail("a beat was taken after a ring reset dropped the apply");
    expect_register("APPLY_STATUS after the dropped apply", TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    stage_layer(current_layer);
    apply_now(0, APPLY_TAKEN, "apply after the dropped one");
    wait_drained("after the dropped apply");

    // ring reset in mid-traffic and in mid-frame
    void'(add_blocks(4));
    wait_cycles(200);
    ring_tx.push_back('{1'b1, 8'h8c, 1'b0});
    ring_tx.push_back('{1'b1, TOP_REG_ID, 1'b0});
    ring_tx.push_back('{1'b1, 8'h00, 1'b0});
    @(posedge ring_clk);
    ring_reset_start();
    ring_reset_end(1);

    // the frame sent in the first cycle after the ring reset may be lost or cut, never altered
    repeat (RING_LATENCY + 8) @(posedge ring_clk);
    foreach (ring_rx[i]) begin
      if (ring_rx[i].length == 3) begin
        if (ring_rx[i].frame.command != 8'hcc || ring_rx[i].frame.address != TOP_REG_ID ||
            ring_rx[i].frame.data != ID_VALUE)
          fail($sformatf("frame after the ring reset came back as %h %h %h", ring_rx[i].frame.command,
                         ring_rx[i].frame.address, ring_rx[i].frame.data));
      end
      if (ring_rx.size() != 1) fail("more than one piece of a frame came back after the ring reset");
    end
    ring_rx.delete();
    expect_register("DEPTH_LO after a ring reset", TOP_NODE, TOP_REG_DEPTH_LO, 8'h47);
    expect_register("APPLY_STATUS after a ring reset", TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    expect_register("tile 7 MULT_LO after a ring reset", 7, 8 + TILE_REG_MULT_LO, 0);
    wait_drained("ring reset in mid-traffic");
    expect_counters("resets", 0, 0, 0);
  endtask

  task automatic test_apply_taken();
    out_mode = OUT_ALWAYS;
    start_run(random_layer(8, 0));
    void'(add_blocks(2));
    wait_drained("before the applies");
    for (int spacing = 3; spacing <= 18 && errors == 0; spacing++) apply_taken_round(spacing);
    note($sformatf("APPLY behind a taken apply: %0d rounds refused, %0d new commands, %0d third cases",
                   taken_rounds[SECOND_REFUSED], taken_rounds[SECOND_NEW], taken_rounds[SECOND_THIRD_CASE]));
    if (taken_rounds[SECOND_THIRD_CASE] == 0) fail("no spacing left a tile unlocked behind the taken apply");
  endtask

  task automatic test_apply_late();
    out_mode = OUT_ALWAYS;
    start_run(random_layer(32, 0));
    void'(add_blocks(4));
    for (int offset = -48; offset <= 104 && errors == 0; offset += 8) apply_late_round(offset);
    wait_drained("after the late applies");
    note($sformatf("APPLY behind a take in running streams: %0d rounds refused, %0d new commands, %0d third cases",
                   late_rounds[SECOND_REFUSED], late_rounds[SECOND_NEW], late_rounds[SECOND_THIRD_CASE]));
    if (late_rounds[SECOND_THIRD_CASE] == 0) fail("no timing left a tile unlocked behind the take");
  endtask

  task automatic test_apply_reset();
    out_mode = OUT_ALWAYS;
    start_run(random_layer(8, 0));
    void'(add_blocks(2));
    wait_drained("before the apply");
    apply_reset_round(9);
  endtask

  task automatic test_apply_third();
    int spacing;
    int counted;

    // the largest A-to-X spacing that leaves tiles unlocked leaves the fewest
    spacing = 0;
    for (int s = 17; s >= 12 && spacing == 0 && errors == 0; s--) begin
      counted = taken_rounds[SECOND_THIRD_CASE];
      apply_taken_round(s);
      if (taken_rounds[SECOND_THIRD_CASE] != counted) spacing = s;
    end
    if (spacing == 0) begin
      fail("no A-to-X spacing from 17 down to 12 left a tile unlocked");
      return;
    end

    for (int follow = 3; follow <= 16 && errors == 0; follow++) apply_third_round(spacing, follow);
    note($sformatf("A3 behind X: %0d waited for tile 0, %0d with A3 in the ring, %0d refused, %0d new, %0d third cases",
                   third_rounds[THIRD_WAITED], in_flight_rounds, third_rounds[SECOND_REFUSED],
                   third_rounds[SECOND_NEW], third_rounds[SECOND_THIRD_CASE]));
    if (in_flight_rounds == 0) fail("no round had X's command wait for tile 0 with A3 in the ring");
  endtask

  // the take does not show at the ports, so each sweep starts 56 core
  // cycles, a little over five ring cycles, before the last read without a
  // reset that saw the apply pending, though not before the APPLY frame
  // reaches the top's node, and ends 5 core cycles after the first read that
  // saw it ended
  task automatic test_reset_sweep(int sweep);
    layer_setting layer;
    longint last_pending;
    longint first_ended;
    longint decode;
    int first;
    int last;
    string reference;
    out_mode = OUT_ALWAYS;
    layer = current_layer.copy();
    layer.depth = 8;
    stage_layer(layer);
    ring_write(TOP_NODE, TOP_REG_APPLY_STATUS, 0);
    apply_now(blocks.size(), APPLY_TAKEN, {"reset sweep ", sweep_names[sweep], ", depth 8"});
    current_layer = layer.copy();

    // the apply's end without a reset, measured in rounds at shifted ring phases
    status_watch = 1;
    last_pending = -1;
    first_ended = -1;
    for (int round = 0; round < (sweep == SWEEP_IDLE ? 3 : 6); round++)
      sweep_measure(sweep, round % 3, last_pending, first_ended);
    if (last_pending < 0 || first_ended < 0) begin
      fail($sformatf("reset sweep %s: no read without a reset saw the apply pending", sweep_names[sweep]));
      status_watch = 0;
      return;
    end

    // the APPLY frame's data byte reaches the top's node 14 ring cycles after its address byte entered
    decode = ring_to_core(14);
    first = int'(last_pending) - 56;
    if (sweep == SWEEP_IDLE && first < decode) first = int'(decode);
    last = int'(first_ended) + 5;
    reference = sweep == SWEEP_IDLE ? "the APPLY frame's address byte entered the ring" : "the last beat of block N";
    note({$sformatf("reset sweep %s: without a reset APPLY_STATUS came out pending %0d and ended %0d core cycles ",
                    sweep_names[sweep], last_pending, first_ended),
          $sformatf("after %s; offsets %0d to %0d", reference, first, last)});

    foreach (sweep_outcomes[k]) sweep_outcomes[k] = 0;
    sweep_failures = 0;
    for (int offset = first; offset <= last && !finished; offset++) sweep_trial(sweep, offset);
    finish_trial();
    status_watch = 0;
    note({$sformatf("reset sweep %s: %0d trials, %0d taken, %0d late, %0d cancelled, ", sweep_names[sweep],
                    last - first + 1, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]),
          $sformatf("%0d with no outcome, %0d with several, %0d still pending; %0d failed", sweep_outcomes[3],
                    sweep_outcomes[4], sweep_outcomes[5], sweep_failures)});
  endtask

  // a value in every staged register that differs from its neighbours' in the
  // same tile, so that a decode that reads one register for another shows
  task automatic staged_pattern_check();
    layer_setting saved;
    layer_setting pattern;
    saved = staged_layer.copy();
    pattern = staged_layer.copy();
    for (int c = 0; c < CHANNELS; c++) begin
      pattern.channel[c].multiplier = ((c + 1) << 9) | (c * 5 + 1);
      pattern.channel[c].shift = c + 15;
      pattern.channel[c].zero = c * 3 - 70;
      pattern.channel[c].relu = ((c % TILE_CHANNELS) >> 1) & 1;
    end
    stage_layer(pattern, 1);
    expect_staged("staged pattern");
    stage_layer(saved, 1);
  endtask

  // identification, reset values, field widths and frames that no node carries out
  task automatic register_checks();
    ring_frame_t frames[$];
    ring_reply_t replies[$];
    int values[$];
    for (int node = 0; node <= TILES; node++)
      frames.push_back(ring_frame(1, node, node == TOP_NODE ? TOP_REG_ID : TILE_REG_ID, 0));
    ring_reads(frames, values);
    foreach (values[node]) expect_value($sformatf("ID of node %0d", node), values[node], ID_VALUE);

    expect_register("DEPTH_HI", TOP_NODE, TOP_REG_DEPTH_HI, 0);
    expect_register("INJ_ARM of the top", TOP_NODE, TOP_REG_INJ_ARM, 0);
    expect_register("STATUS of tile 5", 5, TILE_REG_STATUS, 0);
    ring_write(TOP_NODE, TOP_REG_DEPTH_HI, 8'hff);
    expect_register("DEPTH_HI written with ff", TOP_NODE, TOP_REG_DEPTH_HI, 1);
    ring_write(TOP_NODE, TOP_REG_DEPTH_HI, depth_code(staged_layer.depth) >> 8);
    ring_write(2, 16 + TILE_REG_SHIFT, 8'hff);
    expect_register("SHIFT written with ff", 2, 16 + TILE_REG_SHIFT, 8'h3f);
    ring_write(2, 16 + TILE_REG_RELU, 8'hfe);
    expect_register("RELU written with fe", 2, 16 + TILE_REG_RELU, 0);
    ring_write(2, 16 + TILE_REG_SHIFT, staged_layer.channel[10].shift);
    ring_write(2, 16 + TILE_REG_RELU, staged_layer.channel[10].relu);
    expect_register("MULT_HI of channel 10", 2, 16 + TILE_REG_MULT_HI, staged_layer.channel[10].multiplier >> 8);
    expect_register("ZERO of channel 10", 2, 16 + TILE_REG_ZERO, staged_layer.channel[10].zero & 8'hff);
    staged_pattern_check();

    expect_no_register(TOP_NODE, 8'h06, 1);
    expect_no_register(TOP_NODE, 8'h0b, 0);
    expect_no_register(TOP_NODE, 8'h10, 1);
    expect_no_register(4, 8'h05, 1);
    expect_no_register(4, 8'h1f, 0);
    expect_no_register(9, 8'h23, 0);
    expect_no_register(9, 8'h26, 1);
    expect_no_register(11, 8'h28, 1);
    expect_no_register(13, TOP_REG_ID, 1);
    expect_no_register(15, 8'h00, 0);

    // a frame cut short passes unchanged
    frames.delete();
    ring_tx.push_back('{1'b1, 8'h0c, 1'b0});
    ring_tx.push_back('{1'b1, TOP_REG_ID, 1'b0});
    ring_tx.push_back('{1'b0, 8'h00, 1'b0});
    repeat (RING_LATENCY + 6) @(posedge ring_clk);
    if (ring_rx.size() != 1 || ring_rx[0].length != 2 || ring_rx[0].frame.command != 8'h0c ||
        ring_rx[0].frame.address != TOP_REG_ID)
      fail("a frame cut short did not pass unchanged");
    ring_rx.delete();
  endtask

  bit run_started = 0;
  bit run_ended = 0;

  // a process for each test keeps every generated function small enough to build quickly
  // the workload run's activity gives the sign-off power, so it runs nothing else
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stalls") begin
      test_stalls();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "checksum") begin
      test_checksum();
      test_reset_sweep(SWEEP_RUNNING);
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "product") begin
      test_product();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "shift") begin
      test_step(1);
      test_reset_sweep(SWEEP_IDLE);
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "zero_point") begin
      test_step(2);
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clamp") begin
      test_step(3);
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reject_busy") begin
      test_reject_busy();
      test_apply_third();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fault") begin
      test_fault();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "layer") begin
      test_layer();
      test_params();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "counters") begin
      test_counters();
      test_apply_late();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      test_apply_taken();
      test_apply_reset();
      run_ended = 1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "stalls", "checksum", "product", "shift", "zero_point", "clamp", "reject_busy",
                            "fault", "layer", "counters", "resets"})) begin
      fail({"no test named ", test_name});
      run_ended = 1;
    end
  end

  // time-zero checks of the model, then the run

  initial begin
    int seed;
    int failures;
    $timeformat(-9, 3, " ns", 12);
    staged_layer = new(RESET_DEPTH);
    current_layer = new(RESET_DEPTH);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    failures = self_test();
    if (failures != 0) fail($sformatf("%0d hand-worked model cases failed", failures));
    if (SLOTS < 14 || SLOTS > 18) fail($sformatf("SLOTS is %0d", SLOTS));

    if (errors == 0) begin
      run_started = 1;
      wait (run_ended);
    end
    if (ring_rx.size() != 0) fail("ring frames came back that were not sent");
    if (replay_seen) fail("a replay request is still waiting at the end of the run");
    if (!finished) note($sformatf("%0d blocks left, %0d output beats, %0d replay requests", engine.out_block,
                                  beats_received, replay_requests));
    finish_run();
  end

endmodule
