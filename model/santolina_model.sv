package santolina_model;

  import santolina_pkg::*;

  localparam int BEATS_PER_BLOCK = 4 * SLOTS;

  typedef struct {
    int unsigned multiplier;
    int          shift;
    int          zero;
    bit          relu;
  } channel_params_t;

  // requantizer

  function automatic longint requantize_product(longint accumulator, int unsigned multiplier);
    return accumulator * longint'(multiplier);
  endfunction

  // floor((p + 2^(n-1) - [p < 0]) / 2^n), which rounds half away from zero
  function automatic longint requantize_shift(longint product, int shift);
    longint rounded;
    if (shift == 0) return product;
    rounded = product + (longint'(1) <<< (shift - 1));
    if (product < 0) rounded = rounded - 1;
    return rounded >>> shift;
  endfunction

  function automatic int requantize(longint accumulator, channel_params_t params);
    longint product;
    longint quotient;
    longint result;
    product = requantize_product(accumulator, params.multiplier);
    quotient = requantize_shift(product, params.shift);
    result = quotient + longint'(params.zero);
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    if (params.relu && result < longint'(params.zero)) result = longint'(params.zero);
    return int'(result);
  endfunction

  function automatic channel_params_t make_params(int unsigned multiplier, int shift, int zero, bit relu);
    channel_params_t params;
    params.multiplier = multiplier;
    params.shift = shift;
    params.zero = zero;
    params.relu = relu;
    return params;
  endfunction

  // beat fields

  function automatic int activation_byte(logic [ACT_DATA_W-1:0] beat, int input_index);
    return int'($signed(beat[8*input_index +: 8]));
  endfunction

  function automatic int weight_byte(logic [WGT_DATA_W-1:0] beat, int channel, int input_index);
    return int'($signed(beat[8*(INPUTS*channel + input_index) +: 8]));
  endfunction

  function automatic int column_sum(logic [WGT_DATA_W-1:0] beat, int input_index);
    return int'($signed(beat[COLSUM_W*input_index +: COLSUM_W]));
  endfunction

  // one block of stimulus, as the streams carry it

  class block_record;

    int                    depth;
    int                    sets;
    logic [ACT_DATA_W-1:0] activation[];
    logic [WGT_DATA_W-1:0] weight[];
    logic [WGT_DATA_W-1:0] checksum[];
    channel_params_t       params[CHANNELS];

    bit                    evaluated;
    longint                accumulator[CHANNELS][SLOTS];

    function new(int depth);
      this.depth = depth;
      sets = depth / INPUTS;
      activation = new[sets * SLOTS];
      weight = new[sets * TILES];
      checksum = new[sets];
      evaluated = 0;
      foreach (params[c]) params[c] = make_params(0, 0, 0, 0);
    endfunction

    function int activation_beats();
      return sets * SLOTS;
    endfunction

    function logic [ACT_DATA_W-1:0] activation_beat(int set, int slot);
      return activation[set * SLOTS + slot];
    endfunction

    function logic [WGT_DATA_W-1:0] tile_beat(int set, int tile);
      return weight[set * TILES + tile];
    endfunction

    function int weight_of(int set, int channel, int input_index);
      return weight_byte(tile_beat(set, channel / TILE_CHANNELS), channel % TILE_CHANNELS, input_index);
    endfunction

    function int activation_of(int set, int slot, int input_index);
      return activation_byte(activation_beat(set, slot), input_index);
    endfunction

    // column sums of every set, packed as the checksum beat
    function void fill_checksums();
      for (int set = 0; set < sets; set++) begin
        logic [WGT_DATA_W-1:0] beat;
        beat = '0;
        for (int k = 0; k < INPUTS; k++) begin
          int total;
          total = 0;
          for (int c = 0; c < CHANNELS; c++) total += weight_of(set, c, k);
          beat[COLSUM_W*k +: COLSUM_W] = COLSUM_W'(total);
        end
        checksum[set] = beat;
      end
    endfunction

    function void evaluate();
      int w[CHANNELS][INPUTS];
      int a[INPUTS];
      if (evaluated) return;
      foreach (accumulator[c, s]) accumulator[c][s] = 0;
      for (int set = 0; set < sets; set++) begin
        for (int t = 0; t < TILES; t++) begin
          logic [WGT_DATA_W-1:0] beat;
          beat = tile_beat(set, t);
          for (int c = 0; c < TILE_CHANNELS; c++)
            for (int k = 0; k < INPUTS; k++) w[TILE_CHANNELS*t + c][k] = weight_byte(beat, c, k);
        end
        for (int s = 0; s < SLOTS; s++) begin
          for (int k = 0; k < INPUTS; k++) a[k] = activation_of(set, s, k);
          for (int c = 0; c < CHANNELS; c++) begin
            int dot;
            dot = 0;
            for (int k = 0; k < INPUTS; k++) dot += w[c][k] * a[k];
            accumulator[c][s] += longint'(dot);
          end
        end
      end
      evaluated = 1;
    endfunction

    function longint slot_sum(int tile, int slot);
      longint total;
      evaluate();
      total = 0;
      for (int c = 0; c < TILE_CHANNELS; c++) total += accumulator[TILE_CHANNELS*tile + c][slot];
      return total;
    endfunction

    function longint slot_total(int slot);
      longint total;
      total = 0;
      for (int t = 0; t < TILES; t++) total += slot_sum(t, slot);
      return total;
    endfunction

    // lane value of one slot from the checksum beats that were sent
    function longint lane(int slot, logic [WGT_DATA_W-1:0] sent[]);
      longint total;
      total = 0;
      for (int set = 0; set < sets; set++)
        for (int k = 0; k < INPUTS; k++)
          total += longint'(column_sum(sent[set], k)) * longint'(activation_of(set, slot, k));
      return total;
    endfunction

    function bit checksum_passes(logic [WGT_DATA_W-1:0] sent[]);
      for (int s = 0; s < SLOTS; s++)
        if (lane(s, sent) != slot_total(s)) return 0;
      return 1;
    endfunction

    // beat j carries entry j of every tile, which is channel 4t + j mod 4 of slot j / 4
    function logic [OUT_DATA_W-1:0] output_beat(int beat_index);
      logic [OUT_DATA_W-1:0] beat;
      int slot;
      evaluate();
      slot = beat_index / TILE_CHANNELS;
      for (int t = 0; t < TILES; t++) begin
        int channel;
        channel = TILE_CHANNELS * t + beat_index % TILE_CHANNELS;
        beat[8*t +: 8] = 8'(requantize(accumulator[channel][slot], params[channel]));
      end
      return beat;
    endfunction

    function bit accumulators_in_range();
      evaluate();
      foreach (accumulator[c, s])
        if (accumulator[c][s] >= (longint'(1) <<< (ACC_W - 1)) || accumulator[c][s] < -(longint'(1) <<< (ACC_W - 1)))
          return 0;
      return 1;
    endfunction

  endclass

  // block-level behaviour of rejects, replays, fault and output order

  class engine_model;

    block_record block[$];
    int          planned[$];
    int          requests[$];
    bit          faulted;
    int          fault_block;
    int          out_block;
    int          out_beat;

    function new();
      reset();
    endfunction

    function void reset();
      block.delete();
      planned.delete();
      requests.delete();
      faulted = 0;
      fault_block = 0;
      out_block = 0;
      out_beat = 0;
    endfunction

    // rejects counts the attempts that fail, and 2 means that the retry fails and fault rises
    function int append(block_record record, int rejects);
      block.push_back(record);
      planned.push_back(rejects);
      requests.push_back(0);
      return block.size() - 1;
    endfunction

    function int attempt(int index);
      return requests[index];
    endfunction

    function int blocks_to_leave();
      int count;
      count = 0;
      foreach (block[b]) begin
        if (faulted && b >= fault_block) break;
        if (planned[b] >= 2) break;
        count++;
      end
      return count;
    endfunction

    function bit drained();
      return out_block >= blocks_to_leave();
    endfunction

    function bit rejects_complete();
      foreach (block[b]) begin
        if (requests[b] != planned[b] && !(planned[b] == 2 && requests[b] == 1)) return 0;
        if (planned[b] == 2) return faulted;
      end
      return 1;
    endfunction

    function string replay_request(int index);
      if (faulted) return $sformatf("replay of block %0d requested after fault", index);
      if (index >= block.size()) return $sformatf("replay of block %0d, which was never sent", index);
      for (int b = 0; b < index; b++)
        if (requests[b] != planned[b])
          return $sformatf("replay of block %0d while block %0d has %0d of %0d planned rejects",
                           index, b, requests[b], planned[b]);
      if (requests[index] >= planned[index])
        return $sformatf("block %0d rejected in attempt %0d, which should pass", index, requests[index]);
      if (requests[index] == 1)
        return $sformatf("retry of block %0d rejected with a second replay request instead of fault", index);
      requests[index]++;
      return "";
    endfunction

    function string fault_raised();
      if (faulted) return "fault raised twice";
      foreach (block[b]) begin
        if (planned[b] == 2 && requests[b] == 1) begin
          faulted = 1;
          fault_block = b;
          return "";
        end
        if (requests[b] != planned[b]) break;
      end
      return "fault raised with no retry planned to fail";
    endfunction

    function string output_taken(logic [OUT_DATA_W-1:0] data);
      logic [OUT_DATA_W-1:0] expected;
      string text;
      if (out_block >= blocks_to_leave())
        return $sformatf("output beat with no block left to send (block %0d, beat %0d)", out_block, out_beat);
      if (requests[out_block] != planned[out_block])
        return $sformatf("block %0d leaves after %0d rejects, %0d planned", out_block, requests[out_block],
                         planned[out_block]);
      expected = block[out_block].output_beat(out_beat);
      text = "";
      if (data !== expected) begin
        text = $sformatf("block %0d beat %0d: expected %h, got %h, tiles", out_block, out_beat, expected, data);
        for (int t = 0; t < TILES; t++)
          if (data[8*t +: 8] !== expected[8*t +: 8]) text = {text, $sformatf(" %0d", t)};
      end
      out_beat++;
      if (out_beat == BEATS_PER_BLOCK) begin
        out_beat = 0;
        out_block++;
      end
      return text;
    endfunction

  endclass

  // hand-worked cases, run before any stimulus

  function automatic int check_requantize(longint accumulator, int unsigned multiplier, int shift, int zero,
                                          bit relu, int expected);
    int result;
    result = requantize(accumulator, make_params(multiplier, shift, zero, relu));
    if (result == expected) return 0;
    $display("model check: requantize(%0d, m %0d, n %0d, z %0d, relu %0b) = %0d, expected %0d",
             accumulator, multiplier, shift, zero, relu, result, expected);
    return 1;
  endfunction

  function automatic int self_test();
    int failures;
    block_record record;
    logic [WGT_DATA_W-1:0] sent[];
    logic [OUT_DATA_W-1:0] beat;
    engine_model engine;
    failures = 0;

    // rounding half away from zero
    failures += check_requantize(-3, 1, 1, 0, 0, -2);
    failures += check_requantize(5, 1, 1, 0, 0, 3);
    failures += check_requantize(-1, 1, 1, 0, 0, -1);
    failures += check_requantize(1, 1, 1, 0, 0, 1);
    failures += check_requantize(-6, 1, 2, 0, 0, -2);
    failures += check_requantize(-2, 1, 2, 0, 0, -1);
    failures += check_requantize(21, 1, 2, 0, 0, 5);
    failures += check_requantize(-21, 1, 2, 0, 0, -5);
    failures += check_requantize(3, 65535, 17, 0, 0, 1);
    failures += check_requantize(-1, 65535, 16, 0, 0, -1);
    failures += check_requantize(1, 65535, 16, 0, 0, 1);

    // shift 0 and saturation
    failures += check_requantize(100, 1, 0, 0, 0, 100);
    failures += check_requantize(200, 1, 0, 0, 0, 127);
    failures += check_requantize(-300, 1, 0, 0, 0, -128);
    failures += check_requantize(67108863, 65535, 0, 0, 0, 127);
    failures += check_requantize(-67108864, 65535, 0, 0, 0, -128);

    // large shifts leave the zero point
    failures += check_requantize(67108863, 65535, 63, 5, 0, 5);
    failures += check_requantize(-67108864, 65535, 63, -7, 0, -7);
    failures += check_requantize(-67108864, 65535, 44, 3, 0, 3);
    failures += check_requantize(-67108864, 65535, 43, 0, 0, 0);
    failures += check_requantize(67108863, 65535, 42, 0, 0, 1);

    // multiplier extremes
    failures += check_requantize(123456, 0, 0, 9, 0, 9);
    failures += check_requantize(-123456, 0, 5, -9, 0, -9);
    failures += check_requantize(1000, 65535, 20, 0, 0, 62);

    // zero point extremes
    failures += check_requantize(-1000, 1, 0, -128, 0, -128);
    failures += check_requantize(10, 1, 0, 127, 0, 127);
    failures += check_requantize(-300, 1, 1, 127, 0, -23);
    failures += check_requantize(300, 1, 1, -128, 0, 22);

    // relu
    failures += check_requantize(-50, 1, 0, 10, 1, 10);
    failures += check_requantize(-50, 1, 0, 10, 0, -40);
    failures += check_requantize(-50, 1, 0, -20, 1, -20);
    failures += check_requantize(40, 1, 0, -20, 1, 20);
    failures += check_requantize(-1000, 1, 0, -128, 1, -128);
    failures += check_requantize(200, 1, 0, 127, 1, 127);

    // one set of ones, giving 8 * (s - 8) in every accumulator of slot s
    record = new(8);
    for (int t = 0; t < TILES; t++) record.weight[t] = {WGT_DATA_W/8{8'h01}};
    for (int s = 0; s < SLOTS; s++) record.activation[s] = {ACT_DATA_W/8{8'(s - 8)}};
    for (int c = 0; c < CHANNELS; c++) record.params[c] = make_params(1, 0, 0, 0);
    record.fill_checksums();
    record.evaluate();
    if (column_sum(record.checksum[0], 3) != CHANNELS) begin
      $display("model check: column sum %0d, expected %0d", column_sum(record.checksum[0], 3), CHANNELS);
      failures++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (record.accumulator[CHANNELS - 1][s] != longint'(8 * (s - 8)) ||
          record.slot_total(s) != longint'(CHANNELS * 8 * (s - 8))) begin
        $display("model check: slot %0d accumulator %0d", s, record.accumulator[47][s]);
        failures++;
      end
    end
    if (!record.checksum_passes(record.checksum)) begin
      $display("model check: correct column sums fail the checksum");
      failures++;
    end
    sent = new[1];
    sent[0] = record.checksum[0];
    sent[0][COLSUM_W*5 +: COLSUM_W] = sent[0][COLSUM_W*5 +: COLSUM_W] + 1'b1;
    if (record.checksum_passes(sent)) begin
      $display("model check: a wrong column sum passes the checksum");
      failures++;
    end

    // zero point c with multiplier 0 puts channel c in its byte
    for (int c = 0; c < CHANNELS; c++) record.params[c] = make_params(0, 0, c, 0);
    beat = record.output_beat(6);
    if (beat[8*0 +: 8] != 8'd2 || beat[8*5 +: 8] != 8'd22 || beat[8*11 +: 8] != 8'd46) begin
      $display("model check: beat 6 is %h", beat);
      failures++;
    end

    // one reject, then a retry that fails as well
    engine = new();
    void'(engine.append(record, 0));
    void'(engine.append(record, 1));
    void'(engine.append(record, 2));
    if (engine.replay_request(1) != "" || engine.replay_request(0) == "" || engine.blocks_to_leave() != 2) begin
      $display("model check: replay bookkeeping");
      failures++;
    end
    if (engine.replay_request(2) != "" || engine.replay_request(2) == "" || engine.fault_raised() != "") begin
      $display("model check: fault bookkeeping");
      failures++;
    end

    return failures;
  endfunction

endpackage
