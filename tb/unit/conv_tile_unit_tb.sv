module conv_tile_unit_tb;
  import santolina_pkg::*;

  localparam logic [3:0] TILE_ID = 4'd5;
  localparam int CORE_HALF = 5;
  localparam int RING_HALF = 37;
  localparam int WATCHDOG = 20_000_000;

  typedef struct {
    int          edge_count;
    logic [63:0] value;
  } expectation_t;

  typedef struct {
    logic [MULT_W-1:0]  multiplier;
    logic [SHIFT_W-1:0] shift;
    logic [ZERO_W-1:0]  zero_point;
    logic               relu;
  } channel_parameters_t;

  logic                        clk = 1'b0;
  logic                        ring_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        ring_rst_n = 1'b0;
  logic                        act_valid = 1'b0;
  logic [ACT_DATA_W-1:0]       act_data = '0;
  logic [SLOT_W-1:0]           ctl_slot = '0;
  logic                        ctl_first = 1'b0;
  logic                        ctl_wsel = 1'b0;
  logic                        ctl_sum = 1'b0;
  logic                        ctl_drain = 1'b0;
  logic [1:0]                  ctl_chan = '0;
  logic                        ctl_apply = 1'b0;
  logic                        ctl_apply_take = 1'b0;
  logic                        ctl_rel = 1'b0;
  logic [ENTRY_W-1:0]          ctl_rel_entry = '0;
  logic                        wgt_valid = 1'b0;
  logic                        wgt_wsel = 1'b0;
  logic [WGT_DATA_W-1:0]       wgt_data = '0;
  logic                        sum_valid;
  logic [SLOT_SUM_W-1:0]       sum_data;
  logic                        res_valid;
  logic                        res_error;
  logic                        out_valid;
  logic [7:0]                  out_data;
  logic                        res_staged;
  logic                        ring_in_valid = 1'b0;
  logic [RING_W-1:0]           ring_in_data = '0;
  logic                        ring_out_valid;
  logic [RING_W-1:0]           ring_out_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  always #(CORE_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  conv_tile dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .tile_id       (TILE_ID),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .ctl_slot      (ctl_slot),
    .ctl_first     (ctl_first),
    .ctl_wsel      (ctl_wsel),
    .ctl_sum       (ctl_sum),
    .ctl_drain     (ctl_drain),
    .ctl_chan      (ctl_chan),
    .ctl_apply     (ctl_apply),
    .ctl_apply_take(ctl_apply_take),
    .ctl_rel       (ctl_rel),
    .ctl_rel_entry (ctl_rel_entry),
    .wgt_valid     (wgt_valid),
    .wgt_wsel      (wgt_wsel),
    .wgt_data      (wgt_data),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .res_valid     (res_valid),
    .res_error     (res_error),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .res_staged    (res_staged),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // reference state
  int                  failures = 0;
  int                  cycle = 0;
  longint              accumulators [TILE_CHANNELS][SLOTS];
  logic signed [7:0]   weight_model [2][TILE_CHANNELS][INPUTS];
  logic [7:0]          entry_model [ENTRIES];
  channel_parameters_t staged [TILE_CHANNELS];
  channel_parameters_t active [TILE_CHANNELS];
  int                  set_count = 0;
  bit                  next_preloaded = 1'b0;
  bit                  inject_armed = 1'b0;
  int                  inject_entry = 0;
  int                  inject_bit = 0;
  int                  errors_expected = 0;
  expectation_t        sum_queue [$];
  expectation_t        verdict_queue [$];
  expectation_t        release_queue [$];
  bit                  releasing = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("mismatch at %0t: %s", $time, message);
  endtask

  // requantizer, written from the equations: the shift rounds the magnitude
  function automatic logic [7:0] requantize(input longint value, input channel_parameters_t parameters,
                                            input int flip);
    longint product;
    longint magnitude;
    longint quotient;
    longint result;
    longint zero;

    product = value * longint'(parameters.multiplier);
    if (flip >= 0) begin
      product = product ^ (longint'(1) << flip);
      product = (product <<< 20) >>> 20;
    end
    if (parameters.shift == 0) begin
      quotient = product;
    end else begin
      magnitude = (product < 0) ? -product : product;
      quotient = (magnitude + (longint'(1) << (parameters.shift - 1))) >> parameters.shift;
      if (product < 0) quotient = -quotient;
    end
    zero = longint'($signed(parameters.zero_point));
    result = quotient + zero;
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    if (parameters.relu && result < zero) result = zero;
    return result[7:0];
  endfunction

  // output monitors, sampled between edges once the reset has passed the local stage
  always @(negedge clk) begin
    expectation_t item;

    if (cycle < 2) begin
    end else if (sum_valid) begin
      if (sum_queue.size() == 0) begin
        fail("sum_valid without a sum");
      end else begin
        item = sum_queue.pop_front();
        if (item.edge_count != cycle) fail($sformatf("sum at edge %0d, expected %0d", cycle, item.edge_count));
        if (sum_data != item.value[SLOT_SUM_W-1:0]) begin
          fail($sformatf("sum_data %h, expected %h", sum_data, item.value[SLOT_SUM_W-1:0]));
        end
      end
    end else if (sum_queue.size() != 0 && sum_queue[0].edge_count <= cycle) begin
      void'(sum_queue.pop_front());
      fail("sum missing");
    end

    if (cycle < 2) begin
    end else if (res_valid) begin
      if (verdict_queue.size() == 0) begin
        fail("res_valid without a drain");
      end else begin
        item = verdict_queue.pop_front();
        if (item.edge_count != cycle) fail($sformatf("verdict at edge %0d, expected %0d", cycle, item.edge_count));
        if (res_error != item.value[0]) fail($sformatf("res_error %b, expected %b", res_error, item.value[0]));
      end
    end else if (verdict_queue.size() != 0 && verdict_queue[0].edge_count <= cycle) begin
      void'(verdict_queue.pop_front());
      fail("verdict missing");
    end

    if (cycle < 2) begin
    end else if (out_valid) begin
      if (release_queue.size() == 0) begin
        fail("out_valid without a release");
      end else begin
        item = release_queue.pop_front();
        if (item.edge_count != cycle) fail($sformatf("release at edge %0d, expected %0d", cycle, item.edge_count));
        if (out_data != item.value[7:0]) begin
          fail($sformatf("out_data %h, expected %h (entry %0d)", out_data, item.value[7:0], item.value[15:8]));
        end
      end
    end else if (release_queue.size() != 0 && release_queue[0].edge_count <= cycle) begin
      void'(release_queue.pop_front());
      fail("release missing");
    end
  end

  // register ring
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            input int length, output logic [7:0] returned [3]);
    logic [7:0] bytes [3];

    bytes = '{command, address, data};
    for (int i = 0; i <= length; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        if (!ring_out_valid) fail("ring byte lost");
        returned[i-1] = ring_out_data;
      end
      ring_in_valid = i < length;
      ring_in_data = (i < length) ? bytes[i] : 8'($urandom);
    end
    @(negedge ring_clk);
    if (ring_out_valid) fail("ring valid stuck");
  endtask

  // two write frames with no gap between them
  task automatic ring_write_pair(input logic [7:0] first_address, input logic [7:0] first_data,
                                 input logic [7:0] second_address, input logic [7:0] second_data);
    logic [7:0] bytes [6];

    bytes = '{{4'h0, TILE_ID}, first_address, first_data, {4'h0, TILE_ID}, second_address, second_data};
    for (int i = 0; i <= 6; i++) begin
      @(negedge ring_clk);
      if (i > 0 && ring_out_data != (bytes[i-1] | ((i == 1 || i == 4) ? 8'h40 : 8'h00))) begin
        fail($sformatf("byte %0d of a frame pair came back as %h", i - 1, ring_out_data));
      end
      ring_in_valid = i < 6;
      ring_in_data = (i < 6) ? bytes[i] : 8'h00;
    end
  endtask

  task automatic ring_access(input bit read, input logic [3:0] node, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] value);
    logic [7:0] command;
    logic [7:0] returned [3];

    command = {read, 3'b000, node};
    ring_frame(command, address, data, 3, returned);
    if (returned[0] != (command | ((node == TILE_ID) ? 8'h40 : 8'h00))) begin
      fail($sformatf("command byte came back as %h", returned[0]));
    end
    if (returned[1] != address) fail("address byte changed");
    value = returned[2];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;

    ring_access(1'b0, TILE_ID, address, data, value);
    if (value != data) fail("write data changed");
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;

    ring_access(1'b1, TILE_ID, address, 8'($urandom), value);
    if (value != expected) fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // a level that crosses from the core side takes a few ring cycles
  task automatic ring_poll(input logic [7:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;
    int         polls;

    polls = 0;
    do begin
      ring_access(1'b1, TILE_ID, address, 8'h00, value);
      polls++;
    end while (value != expected && polls < 20);
    if (value != expected) fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic write_parameters();
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      staged[c].multiplier = 16'($urandom);
      case ($urandom_range(3))
        0: staged[c].shift = SHIFT_W'($urandom_range(63));
        1: staged[c].shift = SHIFT_W'($urandom_range(4, 12));
        default: staged[c].shift = SHIFT_W'($urandom_range(14, 26));
      endcase
      staged[c].zero_point = 8'($urandom);
      staged[c].relu = 1'($urandom);
      ring_write(8'(8 * c) + TILE_REG_MULT_LO, staged[c].multiplier[7:0]);
      ring_write(8'(8 * c) + TILE_REG_MULT_HI, staged[c].multiplier[15:8]);
      ring_write(8'(8 * c) + TILE_REG_SHIFT, {2'($urandom_range(3)), staged[c].shift});
      ring_write(8'(8 * c) + TILE_REG_ZERO, staged[c].zero_point);
      ring_write(8'(8 * c) + TILE_REG_RELU, {7'($urandom), staged[c].relu});
    end
  endtask

  task automatic write_channel(input int c, input channel_parameters_t parameters);
    staged[c] = parameters;
    ring_write(8'(8 * c) + TILE_REG_MULT_LO, parameters.multiplier[7:0]);
    ring_write(8'(8 * c) + TILE_REG_MULT_HI, parameters.multiplier[15:8]);
    ring_write(8'(8 * c) + TILE_REG_SHIFT, 8'(parameters.shift));
    ring_write(8'(8 * c) + TILE_REG_ZERO, parameters.zero_point);
    ring_write(8'(8 * c) + TILE_REG_RELU, 8'(parameters.relu));
  endtask

  task automatic check_parameters();
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      ring_check(8'(8 * c) + TILE_REG_MULT_LO, staged[c].multiplier[7:0], "MULT_LO");
      ring_check(8'(8 * c) + TILE_REG_MULT_HI, staged[c].multiplier[15:8], "MULT_HI");
      ring_check(8'(8 * c) + TILE_REG_SHIFT, 8'(staged[c].shift), "SHIFT");
      ring_check(8'(8 * c) + TILE_REG_ZERO, staged[c].zero_point, "ZERO");
      ring_check(8'(8 * c) + TILE_REG_RELU, 8'(staged[c].relu), "RELU");
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_staged(input logic level);
    int waited;

    waited = 0;
    while (res_staged != level && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (res_staged != level) fail($sformatf("res_staged did not reach %b", level));
  endtask

  // lock with an apply frame for the top node, then apply in the core
  task automatic apply_parameters(input bit take);
    logic [7:0] value;

    ring_access(1'b0, TOP_NODE, TOP_REG_APPLY, 8'h00, value);
    ring_check(TILE_REG_STATUS, 8'h01, "STATUS locked");
    wait_staged(1'b1);
    @(negedge clk);
    ctl_apply = 1'b1;
    ctl_apply_take = take;
    @(negedge clk);
    ctl_apply = 1'b0;
    ctl_apply_take = 1'b0;
    if (take) active = staged;
    @(negedge clk);
    if (res_staged) fail("res_staged still high after the apply");
    ring_poll(TILE_REG_STATUS, 8'h00, "STATUS unlocked");
  endtask

  // core operations, driven between edges
  task automatic clear_operations();
    act_valid = 1'b0;
    ctl_sum = 1'b0;
    ctl_drain = 1'b0;
    ctl_apply = 1'b0;
    wgt_valid = 1'b0;
    act_data = {ACT_DATA_W{1'bx}};
    wgt_data = {WGT_DATA_W{1'bx}};
  endtask

  task automatic load_weights(input int buffer, input int mode);
    wgt_valid = 1'b1;
    wgt_wsel = buffer[0];
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      for (int k = 0; k < INPUTS; k++) begin
        weight_model[buffer][c][k] = (mode == 0) ? 8'($urandom) : 8'h80;
        wgt_data[(c*INPUTS+k)*8 +: 8] = weight_model[buffer][c][k];
      end
    end
  endtask

  task automatic accumulate(input int slot, input bit first, input int buffer, input int mode);
    longint total;

    act_valid = 1'b1;
    ctl_slot = SLOT_W'(slot);
    ctl_first = first;
    ctl_wsel = buffer[0];
    for (int k = 0; k < INPUTS; k++) begin
      case (mode)
        0: act_data[8*k +: 8] = 8'($urandom);
        1: act_data[8*k +: 8] = 8'h80;
        default: act_data[8*k +: 8] = 8'h7f;
      endcase
    end
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      total = 0;
      for (int k = 0; k < INPUTS; k++) begin
        total += longint'(weight_model[buffer][c][k]) * longint'($signed(act_data[8*k +: 8]));
      end
      accumulators[c][slot] = first ? total : accumulators[c][slot] + total;
    end
  endtask

  task automatic bubbles(input int chance);
    while ($urandom_range(99) < chance) begin
      @(negedge clk);
      clear_operations();
    end
  endtask

  task automatic release_block(input int start_delay);
    wait_core(start_delay);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      while ($urandom_range(99) < 20) begin
        @(negedge clk);
        ctl_rel = 1'b0;
      end
      @(negedge clk);
      ctl_rel = 1'b1;
      ctl_rel_entry = ENTRY_W'(entry);
      release_queue.push_back('{cycle + 1 + TILE_REL_LAT, {48'd0, 8'(entry), entry_model[entry]}});
    end
    @(negedge clk);
    ctl_rel = 1'b0;
    releasing = 1'b0;
  endtask

  // one block: accumulates, sums, drains, then its releases beside the next block
  task automatic run_block(input int sets, input int mode, input int following_mode, input int chance);
    int  buffer;
    int  preload_slot;
    int  entry;
    int  flip;
    logic [7:0] result;
    longint total;

    if (!next_preloaded) begin
      @(negedge clk);
      clear_operations();
      load_weights(set_count % 2, mode);
    end

    for (int set = 0; set < sets; set++) begin
      buffer = set_count % 2;
      preload_slot = $urandom_range(SLOTS - 1);
      for (int slot = 0; slot < SLOTS; slot++) begin
        bubbles(chance);
        @(negedge clk);
        clear_operations();
        if (slot == preload_slot && (set + 1 < sets || following_mode == 0)) begin
          load_weights(1 - buffer, (set + 1 < sets) ? mode : following_mode);
        end
        accumulate(slot, set == 0, buffer, mode);
      end
      set_count++;
    end
    next_preloaded = following_mode == 0;

    for (int slot = 0; slot < SLOTS; slot++) begin
      bubbles(chance);
      @(negedge clk);
      clear_operations();
      ctl_sum = 1'b1;
      ctl_slot = SLOT_W'(slot);
      total = 0;
      for (int c = 0; c < TILE_CHANNELS; c++) total += accumulators[c][slot];
      sum_queue.push_back('{cycle + 1 + TILE_SUM_LAT, total});
    end

    while (releasing) begin
      @(negedge clk);
      clear_operations();
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int c = 0; c < TILE_CHANNELS; c++) begin
        bubbles(chance);
        @(negedge clk);
        clear_operations();
        ctl_drain = 1'b1;
        ctl_slot = SLOT_W'(slot);
        ctl_chan = 2'(c);
        entry = 4 * slot + c;
        flip = -1;
        if (inject_armed && inject_entry == entry) begin
          flip = inject_bit;
          inject_armed = 1'b0;
        end
        result = requantize(accumulators[c][slot], active[c], flip);
        entry_model[entry] = result;
        verdict_queue.push_back('{cycle + 1 + TILE_DRAIN_LAT, 64'(flip >= 0)});
        if (flip >= 0) errors_expected++;
      end
    end

    releasing = 1'b1;
    fork
      release_block(TILE_DRAIN_LAT + 2);
    join_none
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      clear_operations();
    end
  endtask

  task automatic finish_core();
    while (releasing) idle_core(1);
    idle_core(TILE_DRAIN_LAT + 4);
  endtask

  task automatic arm_injection(input int entry, input int bit_index);
    ring_write(TILE_REG_INJ_ENTRY, 8'(entry));
    ring_write(TILE_REG_INJ_BIT, 8'(bit_index));
    ring_write(TILE_REG_INJ_ARM, 8'h01);
    ring_check(TILE_REG_INJ_ARM, 8'h01, "INJ_ARM armed");
    ring_write(TILE_REG_INJ_ENTRY, 8'(entry + 1));
    ring_write(TILE_REG_INJ_BIT, 8'(bit_index + 1));
    ring_check(TILE_REG_INJ_ENTRY, 8'(entry), "INJ_ENTRY while armed");
    ring_check(TILE_REG_INJ_BIT, 8'(bit_index), "INJ_BIT while armed");
    ring_check(TILE_REG_STATUS, 8'h00, "STATUS after injection writes");
    inject_armed = 1'b1;
    inject_entry = entry;
    inject_bit = bit_index;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    idle_core(6);
    rst_n = 1'b1;
    idle_core(4);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    for (int c = 0; c < TILE_CHANNELS; c++) staged[c] = '{default: '0};
    errors_expected = 0;
  endtask

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $fatal(1);
  end

  initial begin
    logic [7:0] value;
    logic [7:0] returned [3];

    clear_operations();
    idle_core(8);
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // ring registers
    ring_check(TILE_REG_ID, ID_VALUE, "ID");
    ring_check(TILE_REG_STATUS, 8'h00, "STATUS after reset");
    ring_access(1'b1, TILE_ID, 8'h26, 8'h3c, value);
    if (value != 8'h3c) fail("read of an unused address changed the data");
    ring_access(1'b1, TILE_ID + 4'd1, TILE_REG_ID, 8'h11, value);
    if (value != 8'h11) fail("frame for another node changed");
    write_parameters();
    check_parameters();
    staged[1].multiplier[7:0] = 8'($urandom);
    staged[2].zero_point = 8'($urandom);
    ring_write_pair(8'(8 + TILE_REG_MULT_LO), staged[1].multiplier[7:0], 8'(16 + TILE_REG_ZERO),
                    staged[2].zero_point);
    ring_access(1'b0, TILE_ID + 4'd1, TILE_REG_MULT_LO, 8'h99, value);
    ring_frame({4'h0, TILE_ID}, TILE_REG_MULT_LO, 8'h00, 2, returned);
    if (returned[1] != TILE_REG_MULT_LO) fail("address byte of a cut frame changed");
    check_parameters();

    // apply, with writes dropped while locked
    $display("cycle %0d: apply", cycle);
    ring_access(1'b0, TOP_NODE, TOP_REG_APPLY, 8'h00, value);
    ring_check(TILE_REG_STATUS, 8'h01, "STATUS locked");
    ring_write(TILE_REG_ZERO, 8'(~staged[0].zero_point));
    ring_check(TILE_REG_STATUS, 8'h03, "STATUS dropped write");
    ring_check(TILE_REG_ZERO, staged[0].zero_point, "ZERO while locked");
    ring_write(TILE_REG_STATUS, 8'hff);
    ring_check(TILE_REG_STATUS, 8'h01, "STATUS cleared");
    wait_staged(1'b1);
    @(negedge clk);
    ctl_apply = 1'b1;
    ctl_apply_take = 1'b1;
    @(negedge clk);
    ctl_apply = 1'b0;
    ctl_apply_take = 1'b0;
    active = staged;
    ring_poll(TILE_REG_STATUS, 8'h00, "STATUS unlocked");

    // blocks of random depth, one at full depth on each extreme
    $display("cycle %0d: blocks", cycle);
    run_block(3, 0, 0, 20);
    run_block(1, 0, 0, 0);
    run_block(7, 0, 1, 10);
    finish_core();
    write_channel(0, '{16'hffff, 6'd44, 8'd3, 1'b0});
    write_channel(1, '{16'hffff, 6'd43, 8'd0, 1'b0});
    write_channel(2, '{16'hffff, 6'd63, 8'hf9, 1'b1});
    write_channel(3, '{16'hffff, 6'd17, 8'h80, 1'b1});
    apply_parameters(1'b1);
    run_block(512, 1, 2, 0);
    run_block(512, 2, 0, 0);
    run_block($urandom_range(2, 9), 0, 0, 0);
    finish_core();

    // a product flip through the ring
    $display("cycle %0d: injection", cycle);
    arm_injection($urandom_range(ENTRIES - 1), $urandom_range(REQ_PRODUCT_W - 1));
    run_block($urandom_range(1, 4), 0, 0, 5);
    finish_core();
    ring_poll(TILE_REG_INJ_ARM, 8'h00, "INJ_ARM after the flip");
    ring_poll(TILE_REG_RES_ERRORS, 8'(errors_expected), "RES_ERRORS");
    arm_injection($urandom_range(ENTRIES - 1), REQ_PRODUCT_W - 1);
    run_block(2, 0, 0, 0);
    finish_core();
    ring_poll(TILE_REG_RES_ERRORS, 8'(errors_expected), "RES_ERRORS");
    ring_write(TILE_REG_RES_ERRORS, 8'h00);
    errors_expected = 0;
    ring_check(TILE_REG_RES_ERRORS, 8'h00, "RES_ERRORS cleared");

    // new parameters applied in the cycle after the last drain, then an apply without take
    $display("cycle %0d: new parameters", cycle);
    write_parameters();
    ring_access(1'b0, TOP_NODE, TOP_REG_APPLY, 8'h00, value);
    wait_staged(1'b1);
    run_block($urandom_range(1, 5), 0, 0, 10);
    @(negedge clk);
    clear_operations();
    ctl_apply = 1'b1;
    ctl_apply_take = 1'b1;
    @(negedge clk);
    clear_operations();
    ctl_apply_take = 1'b0;
    active = staged;
    ring_poll(TILE_REG_STATUS, 8'h00, "STATUS unlocked");
    run_block($urandom_range(1, 5), 0, 0, 10);
    finish_core();
    write_parameters();
    apply_parameters(1'b0);
    run_block($urandom_range(1, 5), 0, 0, 10);
    finish_core();

    // ring reset while locked: the lock falls, the core keeps its values
    $display("cycle %0d: ring reset", cycle);
    ring_access(1'b0, TOP_NODE, TOP_REG_APPLY, 8'h00, value);
    wait_staged(1'b1);
    ring_reset();
    wait_staged(1'b0);
    check_parameters();
    run_block(2, 0, 0, 0);
    finish_core();

    // core reset while locked: the lock is seen again and released without take
    $display("cycle %0d: core reset", cycle);
    write_parameters();
    ring_access(1'b0, TOP_NODE, TOP_REG_APPLY, 8'h00, value);
    wait_staged(1'b1);
    core_reset();
    next_preloaded = 1'b0;
    wait_staged(1'b1);
    @(negedge clk);
    ctl_apply = 1'b1;
    @(negedge clk);
    ctl_apply = 1'b0;
    ring_poll(TILE_REG_STATUS, 8'h00, "STATUS unlocked");
    apply_parameters(1'b1);
    run_block(3, 0, 0, 10);
    finish_core();

    if (scan_out != '0) fail("scan_out not tied low");
    if (sum_queue.size() != 0 || verdict_queue.size() != 0 || release_queue.size() != 0) begin
      fail("operations left without a result");
    end
    if (failures == 0) begin
      $display("BENCH PASS after %0d cycles", cycle);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches", failures);
      $fatal(1);
    end
  end

endmodule
