package santolina_stimulus;

  import santolina_pkg::*;
  import santolina_model::*;

  localparam int JUNK_TILE = 13;

  // what an output entry takes through the requantizer's last steps
  typedef enum int {
    ENTRY_IN_RANGE,
    ENTRY_HIGH,
    ENTRY_LOW,
    ENTRY_FLOOR,
    ENTRY_NO_SHIFT
  } entry_kind_t;

  localparam int ENTRY_KINDS = 5;

  typedef enum int {
    BEAT_TILE,
    BEAT_CHECKSUM,
    BEAT_DUPLICATE,
    BEAT_IGNORED
  } beat_kind_t;

  typedef struct {
    beat_kind_t            kind;
    int                    set;
    logic [3:0]            tile;
    logic [WGT_DATA_W-1:0] data;
  } weight_beat_t;

  function automatic logic [WGT_DATA_W-1:0] random_wide();
    logic [WGT_DATA_W-1:0] value;
    for (int i = 0; i < WGT_DATA_W / 32; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic int random_signed(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  class layer_setting;

    int              depth;
    channel_params_t channel[CHANNELS];

    function new(int depth);
      this.depth = depth;
      foreach (channel[c]) channel[c] = make_params(0, 0, 0, 0);
    endfunction

    function layer_setting copy();
      layer_setting other;
      other = new(depth);
      other.channel = channel;
      return other;
    endfunction

    // a shift that keeps a typical accumulator of this depth inside the output range
    function int typical_shift(int multiplier);
      int magnitude;
      int shift;
      magnitude = 13 + ($clog2(depth) + 1) / 2;
      shift = magnitude + $clog2(multiplier + 1) - 6 + random_signed(-2, 2);
      if (shift < 0) shift = 0;
      if (shift > 63) shift = 63;
      return shift;
    endfunction

    function channel_params_t random_channel();
      int unsigned multiplier;
      multiplier = $urandom_range(65535, 1);
      return make_params(multiplier, typical_shift(multiplier), random_signed(-40, 40), 1'($urandom_range(1)));
    endfunction

    function void randomize_channels(bit extremes);
      foreach (channel[c]) channel[c] = random_channel();
      if (extremes) add_extremes();
    endfunction

    // new values on a few channels only, which keeps the ring writes short
    function void vary_channels(int count, bit extremes);
      for (int i = 0; i < count; i++) channel[$urandom_range(CHANNELS - 1)] = random_channel();
      if (extremes) add_extremes();
    endfunction

    // only the multiplier's high byte and the shift differ from the registers' reset values
    function void randomize_quick();
      foreach (channel[c]) begin
        int unsigned multiplier;
        multiplier = $urandom_range(255, 1) << 8;
        channel[c] = make_params(multiplier, typical_shift(multiplier), 0, 0);
      end
    endfunction

    // in every tile a channel without shift, one with ReLU, one scaled up so
    // that most results clamp, and an ordinary one, rotated from tile to tile
    function void randomize_steps();
      foreach (channel[c]) begin
        int unsigned multiplier;
        multiplier = $urandom_range(255, 1) << 8;
        channel[c] = make_params(multiplier, typical_shift(multiplier), random_signed(-40, 40), 0);
        case ((c + c / TILE_CHANNELS) % TILE_CHANNELS)
          0: begin
            channel[c].multiplier = 1;
            channel[c].shift = 0;
          end
          1: channel[c].relu = 1;
          2: channel[c].shift = channel[c].shift > 3 ? channel[c].shift - 3 : 0;
          default: ;
        endcase
      end
    endfunction

    // every extreme on a channel of its own, from a random offset
    function void add_extremes();
      int first;
      first = $urandom_range(CHANNELS - 1);
      for (int i = 0; i < 12; i++) begin
        int c;
        c = (first + 4 * i + i / 6) % CHANNELS;
        case (i)
          0: channel[c].shift = 0;
          1: channel[c].shift = 63;
          2: channel[c].multiplier = 0;
          3: begin
            channel[c].multiplier = 65535;
            channel[c].shift = typical_shift(65535);
          end
          4: channel[c].zero = -128;
          5: channel[c].zero = 127;
          6: begin
            channel[c].zero = -128;
            channel[c].relu = 1;
          end
          7: begin
            channel[c].zero = 127;
            channel[c].relu = 1;
          end
          8: begin
            channel[c].shift = 0;
            channel[c].multiplier = 65535;
          end
          9: channel[c].shift = 43;
          10: channel[c].shift = 44;
          11: begin
            channel[c].multiplier = 1;
            channel[c].shift = 1;
          end
        endcase
      end
    endfunction

  endclass

  class block_stimulus;

    block_record           record;
    weight_beat_t          weight_order[$];
    int                    bad_set;
    logic [WGT_DATA_W-1:0] bad_checksum;
    int                    bad_attempts;
    int                    rejects;
    bit                    measure_verdict;
    longint                last_activation_edge;

    function new(layer_setting layer);
      record = new(layer.depth);
      record.params = layer.channel;
      bad_set = 0;
      bad_checksum = '0;
      bad_attempts = 0;
      rejects = 0;
      measure_verdict = 0;
      last_activation_edge = -1;
    endfunction

    function void randomize_data();
      foreach (record.activation[i]) record.activation[i] = {$urandom(), $urandom()};
      foreach (record.weight[i]) record.weight[i] = random_wide();
    endfunction

    // the checksum beat's upper half is ignored, so it carries noise
    function void finish(bit extra_beats);
      record.fill_checksums();
      foreach (record.checksum[j]) record.checksum[j][WGT_DATA_W-1:WGT_DATA_W/2] = random_wide() >> (WGT_DATA_W / 2);
      weight_order.delete();
      for (int set = 0; set < record.sets; set++) begin
        int order[$];
        for (int i = 0; i <= TILES; i++) order.push_back(i);
        order.shuffle();
        for (int i = 0; i <= TILES; i++) begin
          weight_beat_t beat;
          if (extra_beats && i < TILES && $urandom_range(7) == 0) begin
            beat.kind = BEAT_DUPLICATE;
            beat.set = set;
            beat.tile = 4'(order[i]);
            beat.data = random_wide();
            weight_order.push_back(beat);
          end
          if (extra_beats && $urandom_range(9) == 0) begin
            beat.kind = BEAT_IGNORED;
            beat.set = set;
            beat.tile = 4'(JUNK_TILE + $urandom_range(2));
            beat.data = random_wide();
            weight_order.push_back(beat);
          end
          beat.set = set;
          beat.tile = 4'(order[i]);
          if (order[i] == CHECKSUM_TILE) begin
            beat.kind = BEAT_CHECKSUM;
            beat.data = record.checksum[set];
          end else begin
            beat.kind = BEAT_TILE;
            beat.data = record.tile_beat(set, order[i]);
          end
          weight_order.push_back(beat);
        end
      end
      void'(record.accumulators_in_range());
    endfunction

    // a wrong column sum in one set for the first attempts, returning 0 if the model sees no mismatch
    function bit corrupt_checksum(int set, int attempts, int input_index = -1);
      logic [WGT_DATA_W-1:0] sent[];
      int k;
      int delta;
      k = input_index >= 0 ? input_index : int'($urandom_range(INPUTS - 1));
      delta = random_signed(1, 900) * ($urandom_range(1) == 1 ? 1 : -1);
      bad_set = set;
      bad_attempts = attempts;
      bad_checksum = record.checksum[set];
      bad_checksum[COLSUM_W*k +: COLSUM_W] = bad_checksum[COLSUM_W*k +: COLSUM_W] + COLSUM_W'(delta);
      if (rejects < attempts) rejects = attempts;
      sent = new[record.sets];
      foreach (sent[j]) sent[j] = record.checksum[j];
      sent[set] = bad_checksum;
      return !record.checksum_passes(sent);
    endfunction

    // only slot 0 sees input k of this set, so only its lane can differ
    function void isolate_slot_zero(int set, int input_index);
      for (int s = 1; s < SLOTS; s++)
        record.activation[set * SLOTS + s][8*input_index +: 8] = 8'h00;
      if (record.activation[set * SLOTS][8*input_index +: 8] == 8'h00)
        record.activation[set * SLOTS][8*input_index +: 8] = 8'h35;
      record.evaluated = 0;
    endfunction

    // one input of 1 or -1 in each set keeps the slot's results in range even without a shift
    function void quiet_slot(int slot);
      for (int set = 0; set < record.sets; set++) begin
        record.activation[set * SLOTS + slot] = '0;
        record.activation[set * SLOTS + slot][8*$urandom_range(INPUTS - 1) +: 8] = $urandom_range(1) ? 8'h01 : 8'hff;
      end
      record.evaluated = 0;
    endfunction

    function entry_kind_t entry_kind(int tile, int entry);
      channel_params_t params;
      longint sum;
      int channel;
      channel = TILE_CHANNELS * tile + entry % TILE_CHANNELS;
      params = record.params[channel];
      record.evaluate();
      sum = requantize_shift(requantize_product(record.accumulator[channel][entry / TILE_CHANNELS], params.multiplier),
                             params.shift) + longint'(params.zero);
      if (params.relu && sum < longint'(params.zero)) return ENTRY_FLOOR;
      if (sum > 127) return ENTRY_HIGH;
      if (sum < -128) return ENTRY_LOW;
      if (params.shift == 0) return ENTRY_NO_SHIFT;
      return ENTRY_IN_RANGE;
    endfunction

    // a random entry of the tile of the given kind, or of the next kind that the tile has
    function int pick_entry(int tile, entry_kind_t kind);
      int found[$];
      for (int i = 0; i < ENTRY_KINDS && found.size() == 0; i++)
        for (int entry = 0; entry < 4 * SLOTS; entry++)
          if (entry_kind(tile, entry) == entry_kind_t'((int'(kind) + i) % ENTRY_KINDS)) found.push_back(entry);
      return found[$urandom_range(found.size() - 1)];
    endfunction

    function logic [WGT_DATA_W-1:0] weight_data(int index, int attempt);
      if (weight_order[index].kind == BEAT_CHECKSUM && weight_order[index].set == bad_set && attempt < bad_attempts)
        return bad_checksum;
      return weight_order[index].data;
    endfunction

  endclass

  function automatic block_stimulus random_block(layer_setting layer, bit extra_beats);
    block_stimulus block;
    block = new(layer);
    block.randomize_data();
    block.finish(extra_beats);
    return block;
  endfunction

endpackage
