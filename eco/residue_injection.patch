Release 1.1: injection into every residue-checked step of the tile's requantizer, and
the testbench runs of the four steps. Applied to release 1.0's sources with patch -p1
it gives release 1.1's; eco/sources.mk takes it back from the present sources to
rebuild release 1.0.

diff --git a/rtl/tile/requantizer.sv b/rtl/tile/requantizer.sv
index 1551d1d..3d685c5 100644
--- a/rtl/tile/requantizer.sv
+++ b/rtl/tile/requantizer.sv
@@ -35,6 +35,12 @@ module requantizer
   localparam logic [1:0] PICK_LOW = 2'd2;
   localparam logic [1:0] PICK_ZERO = 2'd3;
 
+  // injection codes past the product's 44 bits, one for each later check
+  localparam logic [SHIFT_W-1:0] INJECT_PRODUCT_CHECK = SHIFT_W'(44);
+  localparam logic [SHIFT_W-1:0] INJECT_ROUNDING = SHIFT_W'(45);
+  localparam logic [SHIFT_W-1:0] INJECT_ZERO_POINT = SHIFT_W'(46);
+  localparam logic [SHIFT_W-1:0] INJECT_CLAMP = SHIFT_W'(47);
+
   function automatic logic [2:0] power_of_two_mod7(input logic [SHIFT_W-1:0] exponent);
     case (exponent % 3)
       0: power_of_two_mod7 = 3'd1;
@@ -179,6 +185,10 @@ module requantizer
   logic [SHIFT_W-1:0]       shift_6;
   logic [ZERO_W-1:0]        zero_6;
   logic                     relu_6;
+  logic                     check_flip_6;
+  logic                     round_flip_6;
+  logic                     zero_flip_6;
+  logic                     clamp_flip_6;
 
   always_ff @(posedge stage_clk[6]) begin
     entry_6 <= entry_5;
@@ -188,6 +198,10 @@ module requantizer
     shift_6 <= shift_5;
     zero_6 <= zero_5;
     relu_6 <= relu_5;
+    check_flip_6 <= flip_5 & (flip_bit_5 == INJECT_PRODUCT_CHECK);
+    round_flip_6 <= flip_5 & (flip_bit_5 == INJECT_ROUNDING);
+    zero_flip_6 <= flip_5 & (flip_bit_5 == INJECT_ZERO_POINT);
+    clamp_flip_6 <= flip_5 & (flip_bit_5 == INJECT_CLAMP);
   end
 
   // rounding add
@@ -223,16 +237,22 @@ module requantizer
   logic [SHIFT_W-1:0]  shift_7;
   logic [ZERO_W-1:0]   zero_7;
   logic                relu_7;
+  logic                zero_flip_7;
+  logic                clamp_flip_7;
 
+  // the product check alone sees its predicted residue flipped, since the
+  // shift check compares the recombined quotient with a.m as well
   always_ff @(posedge stage_clk[7]) begin
     entry_7 <= entry_6;
-    total_7 <= total;
-    product_fail_7 <= product_residue != expected_6;
+    total_7 <= total ^ TOTAL_W'(round_flip_6);
+    product_fail_7 <= product_residue != (expected_6 ^ 3'(check_flip_6));
     expected_7 <= expected_6;
     offset_7 <= offset_residue;
     shift_7 <= shift_6;
     zero_7 <= zero_6;
     relu_7 <= relu_6;
+    zero_flip_7 <= zero_flip_6;
+    clamp_flip_7 <= clamp_flip_6;
   end
 
   // barrel shift
@@ -251,6 +271,8 @@ module requantizer
   logic [SHIFT_W-1:0]  shift_8;
   logic [ZERO_W-1:0]   zero_8;
   logic                relu_8;
+  logic                zero_flip_8;
+  logic                clamp_flip_8;
 
   always_ff @(posedge stage_clk[8]) begin
     entry_8 <= entry_7;
@@ -262,6 +284,8 @@ module requantizer
     shift_8 <= shift_7;
     zero_8 <= zero_7;
     relu_8 <= relu_7;
+    zero_flip_8 <= zero_flip_7;
+    clamp_flip_8 <= clamp_flip_7;
   end
 
   // zero point
@@ -291,10 +315,11 @@ module requantizer
   logic [SHIFT_W-1:0]  shift_9;
   logic [ZERO_W-1:0]   zero_9;
   logic                relu_9;
+  logic                clamp_flip_9;
 
   always_ff @(posedge stage_clk[9]) begin
     entry_9 <= entry_8;
-    offset_sum_9 <= offset_sum;
+    offset_sum_9 <= offset_sum ^ TOTAL_W'(zero_flip_8);
     quotient_residue_9 <= quotient_residue;
     remainder_residue_9 <= remainder_residue;
     product_fail_9 <= product_fail_8;
@@ -303,6 +328,7 @@ module requantizer
     shift_9 <= shift_8;
     zero_9 <= zero_8;
     relu_9 <= relu_8;
+    clamp_flip_9 <= clamp_flip_8;
   end
 
   // saturation and floor, written at edge 10
@@ -374,7 +400,7 @@ module requantizer
     sum_residue_10 <= sum_residue;
     offset_expected_10 <= mod7(6'(quotient_residue_9) + 6'(zero_residue));
     pick_10 <= pick;
-    result_10 <= write_data;
+    result_10 <= write_data ^ 8'(clamp_flip_9);
     zero_10 <= zero_9;
   end
 
diff --git a/tb/santolina_conv_tb.sv b/tb/santolina_conv_tb.sv
index b0ae4a9..2d2ee12 100644
--- a/tb/santolina_conv_tb.sv
+++ b/tb/santolina_conv_tb.sv
@@ -928,10 +928,17 @@ module santolina_conv_tb;
   endtask
 
   task automatic start_run(layer_setting layer);
+    // a second start in the same simulation asserts both resets between clock edges
+    if (outputs_checked) begin
+      @(posedge clk);
+      #(clk_low * 0.5);
+    end
     forget_core_state();
     forget_ring_state();
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    core_reset_edges = 0;
+    ring_reset_edges = 0;
     repeat (6) @(posedge ring_clk);
     #2.9;
     ring_rst_n = 1'b1;
@@ -969,6 +976,13 @@ module santolina_conv_tb;
     return layer;
   endfunction
 
+  function automatic layer_setting step_layer(int depth);
+    layer_setting layer;
+    layer = new(depth);
+    layer.randomize_steps();
+    return layer;
+  endfunction
+
   function automatic layer_setting varied_layer(int depth, int count);
     layer_setting layer;
     layer = current_layer.copy();
@@ -1052,6 +1066,97 @@ module santolina_conv_tb;
     end
   endtask
 
+  // injection into the requantizer's steps
+  localparam int FIRST_STEP_CODE = 44;
+  localparam int FIRST_INERT_CODE = 48;
+
+  int step_kinds[ENTRY_KINDS];
+
+  function automatic block_stimulus step_block();
+    block_stimulus block;
+    block = new_block();
+    for (int i = 0; i < 3; i++) block.quiet_slot($urandom_range(SLOTS - 1));
+    return block;
+  endfunction
+
+  // arms a random set of tiles, each on an entry of the kind next in turn, for
+  // the next block. A step code rejects the block once, an inert code from
+  // 48 on (one of its own in each tile) leaves it alone.
+  task automatic step_round(int code, int round, ref int counts[TILES]);
+    block_stimulus block;
+    ring_frame_t frames[$];
+    int values[$];
+    bit armed[TILES];
+    int entry[TILES];
+    int tile_code[TILES];
+    int other;
+    string what;
+    what = $sformatf("code %0d, round %0d", code, round);
+    block = step_block();
+    block.rejects = code < FIRST_INERT_CODE ? 1 : 0;
+    foreach (armed[t]) begin
+      armed[t] = round == 0 || code >= FIRST_INERT_CODE || $urandom_range(3) != 0;
+      entry[t] = block.pick_entry(t, entry_kind_t'((t + round) % ENTRY_KINDS));
+      tile_code[t] = code < FIRST_INERT_CODE ? code : FIRST_INERT_CODE + (code + t) % 16;
+      if (!armed[t]) continue;
+      if (block.rejects != 0) step_kinds[block.entry_kind(t, entry[t])]++;
+      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ENTRY, entry[t]));
+      frames.push_back(ring_frame(0, t, TILE_REG_INJ_BIT, tile_code[t]));
+      frames.push_back(ring_frame(0, t, TILE_REG_INJ_ARM, 1));
+    end
+    ring_writes(frames);
+
+    // another step, another entry and a second arming, all while armed, change nothing
+    if (round == 0) begin
+      other = $urandom_range(TILES - 1);
+      frames.delete();
+      frames.push_back(ring_frame(0, other, TILE_REG_INJ_BIT,
+                                  FIRST_STEP_CODE + (tile_code[other] + $urandom_range(3, 1)) % 4));
+      frames.push_back(ring_frame(0, other, TILE_REG_INJ_ENTRY, (entry[other] + 1) % BEATS));
+      frames.push_back(ring_frame(0, other, TILE_REG_INJ_ARM, 1));
+      ring_writes(frames);
+      frames.delete();
+      frames.push_back(ring_frame(1, other, TILE_REG_INJ_BIT, 0));
+      frames.push_back(ring_frame(1, other, TILE_REG_INJ_ENTRY, 0));
+      frames.push_back(ring_frame(1, other, TILE_REG_INJ_ARM, 0));
+      ring_reads(frames, values);
+      expect_value($sformatf("%s: tile %0d INJ_BIT written while armed", what, other), values[0], tile_code[other]);
+      expect_value($sformatf("%s: tile %0d INJ_ENTRY written while armed", what, other), values[1], entry[other]);
+      expect_value($sformatf("%s: tile %0d INJ_ARM armed again", what, other), values[2], 1);
+    end
+
+    void'(add_block(block));
+    void'(add_blocks(1));
+    wait_drained(what);
+    wait_cycles(300);
+    frames.delete();
+    for (int t = 0; t < TILES; t++) begin
+      frames.push_back(ring_frame(1, t, TILE_REG_INJ_ARM, 0));
+      frames.push_back(ring_frame(1, t, TILE_REG_RES_ERRORS, 0));
+    end
+    ring_reads(frames, values);
+    foreach (armed[t]) begin
+      if (armed[t] && block.rejects != 0) counts[t]++;
+      expect_value($sformatf("%s: tile %0d INJ_ARM after the drain", what, t), values[2 * t], 0);
+      expect_value($sformatf("%s: tile %0d RES_ERRORS", what, t), values[2 * t + 1], counts[t]);
+    end
+  endtask
+
+  // four rounds of the step's code, then one of inert codes
+  task automatic step_rounds(int step, ref int counts[TILES]);
+    entry_kind_t kind;
+    int code;
+    code = FIRST_STEP_CODE + step;
+    foreach (step_kinds[k]) step_kinds[k] = 0;
+    for (int round = 0; round < 4; round++) step_round(code, round, counts);
+    step_round(FIRST_INERT_CODE + 4 * step, 4, counts);
+    for (int k = 0; k < ENTRY_KINDS; k++) begin
+      kind = entry_kind_t'(k);
+      if (step_kinds[k] == 0) fail($sformatf("code %0d changed no entry of kind %s", code, kind.name()));
+      note($sformatf("code %0d changed %0d entries of kind %s", code, step_kinds[k], kind.name()));
+    end
+  endtask
+
   // a staged write to every tile while the apply holds them locked
   task automatic expect_every_tile_locked(string when);
     ring_frame_t frames[$];
@@ -1332,7 +1437,7 @@ module santolina_conv_tb;
     expect_counters("checksum", 4, 4, 0);
   endtask
 
-  task automatic test_residue();
+  task automatic test_product();
     int counts[TILES];
     int tile;
     int entry;
@@ -1342,10 +1447,12 @@ module santolina_conv_tb;
     int values[$];
     foreach (counts[t]) counts[t] = 0;
     out_mode = OUT_RANDOM;
-    start_run(quick_layer(16));
+    start_run(step_layer(16));
     void'(add_blocks(2));
     wait_drained("before injection");
+    step_rounds(0, counts);
 
+    // flips of product bits
     for (int i = 0; i < 3; i++) begin
       tile = $urandom_range(TILES - 1);
       entry = i == 0 ? BEATS - 1 : int'($urandom_range(BEATS - 1));
@@ -1389,8 +1496,18 @@ module santolina_conv_tb;
     foreach (counts[t]) counts[t]++;
     wait_cycles(300);
 
-    expect_residue_errors("residue", counts);
-    expect_counters("residue", 0, 4, 0);
+    expect_residue_errors("product", counts);
+    expect_counters("product", 0, 8, 0);
+  endtask
+
+  task automatic test_step(int step);
+    int counts[TILES];
+    foreach (counts[t]) counts[t] = 0;
+    out_mode = OUT_RANDOM;
+    start_run(step_layer(16));
+    step_rounds(step, counts);
+    expect_residue_errors($sformatf("code %0d", FIRST_STEP_CODE + step), counts);
+    expect_counters($sformatf("code %0d", FIRST_STEP_CODE + step), 0, 4, 0);
   endtask
 
   task automatic test_reject_busy();
@@ -1836,24 +1953,40 @@ module santolina_conv_tb;
 
   initial begin
     wait (run_started);
-    if (test_name == "params") begin
-      test_params();
+    if (test_name == "checksum") begin
+      test_checksum();
       run_ended = 1;
     end
   end
 
   initial begin
     wait (run_started);
-    if (test_name == "checksum") begin
-      test_checksum();
+    if (test_name == "product") begin
+      test_product();
+      run_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "shift") begin
+      test_step(1);
+      run_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "zero_point") begin
+      test_step(2);
       run_ended = 1;
     end
   end
 
   initial begin
     wait (run_started);
-    if (test_name == "residue") begin
-      test_residue();
+    if (test_name == "clamp") begin
+      test_step(3);
       run_ended = 1;
     end
   end
@@ -1878,6 +2011,7 @@ module santolina_conv_tb;
     wait (run_started);
     if (test_name == "layer") begin
       test_layer();
+      test_params();
       run_ended = 1;
     end
   end
@@ -1900,8 +2034,8 @@ module santolina_conv_tb;
 
   initial begin
     wait (run_started);
-    if (!(test_name inside {"workload", "stalls", "params", "checksum", "residue", "reject_busy", "fault", "layer",
-                            "counters", "resets"})) begin
+    if (!(test_name inside {"workload", "stalls", "checksum", "product", "shift", "zero_point", "clamp", "reject_busy",
+                            "fault", "layer", "counters", "resets"})) begin
       fail({"no test named ", test_name});
       run_ended = 1;
     end
diff --git a/tb/santolina_stimulus.sv b/tb/santolina_stimulus.sv
index 67fc22a..a9da1a1 100644
--- a/tb/santolina_stimulus.sv
+++ b/tb/santolina_stimulus.sv
@@ -5,6 +5,17 @@ package santolina_stimulus;
 
   localparam int JUNK_TILE = 13;
 
+  // what an output entry takes through the requantizer's last steps
+  typedef enum int {
+    ENTRY_IN_RANGE,
+    ENTRY_HIGH,
+    ENTRY_LOW,
+    ENTRY_FLOOR,
+    ENTRY_NO_SHIFT
+  } entry_kind_t;
+
+  localparam int ENTRY_KINDS = 5;
+
   typedef enum int {
     BEAT_TILE,
     BEAT_CHECKSUM,
@@ -83,6 +94,25 @@ package santolina_stimulus;
       end
     endfunction
 
+    // in every tile a channel without shift, one with ReLU, one scaled up so
+    // that most results clamp, and an ordinary one, rotated from tile to tile
+    function void randomize_steps();
+      foreach (channel[c]) begin
+        int unsigned multiplier;
+        multiplier = $urandom_range(255, 1) << 8;
+        channel[c] = make_params(multiplier, typical_shift(multiplier), random_signed(-40, 40), 0);
+        case ((c + c / TILE_CHANNELS) % TILE_CHANNELS)
+          0: begin
+            channel[c].multiplier = 1;
+            channel[c].shift = 0;
+          end
+          1: channel[c].relu = 1;
+          2: channel[c].shift = channel[c].shift > 3 ? channel[c].shift - 3 : 0;
+          default: ;
+        endcase
+      end
+    endfunction
+
     // every extreme on a channel of its own, from a random offset
     function void add_extremes();
       int first;
@@ -218,6 +248,40 @@ package santolina_stimulus;
       record.evaluated = 0;
     endfunction
 
+    // one input of 1 or -1 in each set keeps the slot's results in range even without a shift
+    function void quiet_slot(int slot);
+      for (int set = 0; set < record.sets; set++) begin
+        record.activation[set * SLOTS + slot] = '0;
+        record.activation[set * SLOTS + slot][8*$urandom_range(INPUTS - 1) +: 8] = $urandom_range(1) ? 8'h01 : 8'hff;
+      end
+      record.evaluated = 0;
+    endfunction
+
+    function entry_kind_t entry_kind(int tile, int entry);
+      channel_params_t params;
+      longint sum;
+      int channel;
+      channel = TILE_CHANNELS * tile + entry % TILE_CHANNELS;
+      params = record.params[channel];
+      record.evaluate();
+      sum = requantize_shift(requantize_product(record.accumulator[channel][entry / TILE_CHANNELS], params.multiplier),
+                             params.shift) + longint'(params.zero);
+      if (params.relu && sum < longint'(params.zero)) return ENTRY_FLOOR;
+      if (sum > 127) return ENTRY_HIGH;
+      if (sum < -128) return ENTRY_LOW;
+      if (params.shift == 0) return ENTRY_NO_SHIFT;
+      return ENTRY_IN_RANGE;
+    endfunction
+
+    // a random entry of the tile of the given kind, or of the next kind that the tile has
+    function int pick_entry(int tile, entry_kind_t kind);
+      int found[$];
+      for (int i = 0; i < ENTRY_KINDS && found.size() == 0; i++)
+        for (int entry = 0; entry < 4 * SLOTS; entry++)
+          if (entry_kind(tile, entry) == entry_kind_t'((int'(kind) + i) % ENTRY_KINDS)) found.push_back(entry);
+      return found[$urandom_range(found.size() - 1)];
+    endfunction
+
     function logic [WGT_DATA_W-1:0] weight_data(int index, int attempt);
       if (weight_order[index].kind == BEAT_CHECKSUM && weight_order[index].set == bad_set && attempt < bad_attempts)
         return bad_checksum;
diff --git a/tb/tb.mk b/tb/tb.mk
index f171e58..be4b51e 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -1,5 +1,5 @@
-BENCH_RUNS := +test=workload +test=stalls +test=params +test=checksum +test=residue \
-              +test=reject_busy +test=fault +test=layer +test=counters +test=resets
+BENCH_RUNS := +test=workload +test=stalls +test=checksum +test=product +test=shift +test=zero_point \
+              +test=clamp +test=reject_busy +test=fault +test=layer +test=counters +test=resets
 
 BENCH_TOP := santolina_conv_tb
 BENCH_DIR := $(BUILD)/bench
@@ -30,7 +30,7 @@ bench: $(BENCH_BINARY)
 	for run in $(BENCH_RUNS); do \
 	  name=$${run#+test=}; log=$(BENCH_DIR)/$$name.log; \
 	  start=$$(date +%s%N); \
-	  ./$(BENCH_BINARY) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
+	  $(abspath $(BENCH_BINARY)) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
 	  code=$$?; \
 	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
 	  last=$$(grep -v '^- ' $$log | tail -n 1); \
