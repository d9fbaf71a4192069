-- S = 2 slots of 4 channels, one weight set a block (K = 8) and two blocks.
-- Ages count clock edges after the edge at which the sequencer issues an
-- operation. The flush is cut from 32 cycles to the 17 edges of the longest
-- operation in flight.

const
  SLOTS: 2;
  CHANNELS: 4;
  ENTRIES: 8;
  BLOCKS: 2;
  MISMATCHES: 2;
  BUFFER_DEPTH: 2;
  FIFO_DEPTH: 8;

  CSUM_AGE: 13;
  DRAIN_WRITE_AGE: 13;
  RESIDUE_AGE: 17;
  LAST_AGE: 17;
  RELEASE_READ_AGE: 4;
  COLLECT_AGE: 6;
  FLUSH_CYCLES: 17;

  STRICT_DRAIN: true;
  FLUSH_CLEARS_BUFFERS: true;

type
  block_t: 0..BLOCKS - 1;
  block_count_t: 0..BLOCKS;
  slot_t: 0..SLOTS - 1;
  entry_t: 0..ENTRIES - 1;
  index_t: 0..ENTRIES;
  epoch_t: 0..MISMATCHES;
  budget_t: 0..MISMATCHES;
  age_t: 0..LAST_AGE;
  release_age_t: 0..COLLECT_AGE;
  flush_t: 0..FLUSH_CYCLES;
  count2_t: 0..BUFFER_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH - 1;

  beat_t: record
    block: block_t;
    index: slot_t;
    epoch: epoch_t;
  end;

  tag_t: record
    block: block_t;
    epoch: epoch_t;
  end;

  op_kind_t: enum { OP_NONE, OP_VERDICT, OP_DRAIN };

  op_t: record
    kind: op_kind_t;
    entry: entry_t;
    data: tag_t;
  end;

  release_t: record
    busy: boolean;
    entry: entry_t;
    data: tag_t;
    read: boolean;
  end;

  out_beat_t: record
    entry: entry_t;
    data: tag_t;
  end;

  source_t: record
    next_block: block_count_t;
    next_index: slot_t;
    valid: boolean;
    offer: beat_t;
  end;

  wset_t: record
    full: boolean;
    data: tag_t;
  end;

  phase_t: enum { PHASE_ACC, PHASE_SUM, PHASE_DRAIN };
  csum_t: enum { CSUM_PENDING, CSUM_PASS, CSUM_FAIL };

var
  act_source: source_t;
  wgt_source: source_t;

  act_ready: boolean;
  wgt_ready: boolean;
  replay_valid: boolean;
  fault_pin: boolean;

  act_buffer: array [count2_t] of beat_t;
  act_count: count2_t;
  wgt_buffer: array [count2_t] of beat_t;
  wgt_count: count2_t;

  wset: array [0..1] of wset_t;
  wset_load: 0..1;
  wset_use: 0..1;

  seq_block: block_count_t;
  phase: phase_t;
  seq_index: index_t;
  accumulator: array [slot_t] of tag_t;
  flight: array [age_t] of op_t;

  output_entry: array [entry_t] of tag_t;

  csum: array [block_t] of csum_t;
  residue_count: array [block_t] of index_t;
  residue_fail: array [block_t] of boolean;
  head: block_count_t;
  epoch: epoch_t;
  budget: budget_t;
  flush: flush_t;
  replay_pending: boolean;
  replay_block: block_t;
  retry: boolean;
  retry_block: block_t;
  fault: boolean;

  releasing: boolean;
  release_block: block_t;
  release_index: index_t;
  release_pipe: array [release_age_t] of release_t;
  credits: fifo_count_t;
  fifo: array [fifo_index_t] of out_beat_t;
  fifo_count: fifo_count_t;

  sink_block: block_count_t;
  sink_entry: entry_t;
  committed: array [block_t] of boolean;
  commit_epoch: array [block_t] of epoch_t;
  rejects: array [block_t] of 0..2;

-- sources

procedure source_init(var source: source_t);
begin
  source.next_block := 0;
  source.next_index := 0;
  source.valid := false;
  undefine source.offer;
end;

procedure source_advance(var source: source_t; beats: 1..SLOTS);
begin
  if source.next_index + 1 = beats then
    source.next_index := 0;
    source.next_block := source.next_block + 1;
  else
    source.next_index := source.next_index + 1;
  endif;
end;

procedure source_offer(var source: source_t; offer: boolean);
begin
  if offer & source.next_block < BLOCKS then
    source.valid := true;
    source.offer.block := source.next_block;
    source.offer.index := source.next_index;
    source.offer.epoch := epoch;
  else
    source.valid := false;
    undefine source.offer;
  endif;
end;

-- a beat offered before the handshake may be held until the handshake edge
-- itself, and is replaced only after it
procedure source_step(var source: source_t; taken: boolean; beats: 1..SLOTS;
                      handshake: boolean; choice: boolean);
begin
  if taken then
    source_advance(source, beats);
  endif;

  if handshake then
    source.next_block := replay_block;
    source.next_index := 0;
    source_offer(source, choice);
  elsif source.valid & !taken then
    if replay_valid & !choice then
      source.valid := false;
      undefine source.offer;
    endif;
  else
    source_offer(source, choice);
  endif;
end;

-- buffers

procedure buffer_push(var buffer: array [count2_t] of beat_t; var count: count2_t;
                      beat: beat_t);
begin
  assert count < BUFFER_DEPTH "input buffer overflow";
  buffer[count] := beat;
  count := count + 1;
end;

procedure buffer_pop(var buffer: array [count2_t] of beat_t; var count: count2_t);
begin
  buffer[0] := buffer[1];
  undefine buffer[1];
  count := count - 1;
  if count = 0 then
    undefine buffer[0];
  endif;
end;

procedure buffer_clear(var buffer: array [count2_t] of beat_t; var count: count2_t);
begin
  undefine buffer;
  count := 0;
end;

-- drain ordering against the release of the block before

function drain_allowed(entry: entry_t): boolean;
begin
  if STRICT_DRAIN & head != seq_block then
    return false;
  endif;
  return !releasing | release_index > entry;
end;

-- reset state

procedure engine_init();
begin
  source_init(act_source);
  source_init(wgt_source);
  act_ready := true;
  wgt_ready := true;
  replay_valid := false;
  fault_pin := false;
  buffer_clear(act_buffer, act_count);
  buffer_clear(wgt_buffer, wgt_count);
  for b: 0..1 do
    wset[b].full := false;
    undefine wset[b].data;
  endfor;
  wset_load := 0;
  wset_use := 0;
  seq_block := 0;
  phase := PHASE_ACC;
  seq_index := 0;
  undefine accumulator;
  for a: age_t do
    flight[a].kind := OP_NONE;
    undefine flight[a].entry;
    undefine flight[a].data;
  endfor;
  undefine output_entry;
  for b: block_t do
    csum[b] := CSUM_PENDING;
    residue_count[b] := 0;
    residue_fail[b] := false;
    committed[b] := false;
    undefine commit_epoch[b];
    rejects[b] := 0;
  endfor;
  head := 0;
  epoch := 0;
  budget := MISMATCHES;
  flush := 0;
  replay_pending := false;
  undefine replay_block;
  retry := false;
  undefine retry_block;
  fault := false;
  releasing := false;
  undefine release_block;
  release_index := 0;
  for a: release_age_t do
    release_pipe[a].busy := false;
    undefine release_pipe[a].entry;
    undefine release_pipe[a].data;
    undefine release_pipe[a].read;
  endfor;
  credits := FIFO_DEPTH;
  undefine fifo;
  fifo_count := 0;
  sink_block := 0;
  sink_entry := 0;
end;

function finished(): boolean;
begin
  return (head = BLOCKS | fault) & !releasing & fifo_count = 0
         & forall a: release_age_t do !release_pipe[a].busy endforall;
end;

startstate "reset"
  engine_init();
endstartstate;

-- one clock edge, with every choice of the environment

ruleset act_choice: boolean; wgt_choice: boolean; out_ready: boolean;
        replay_ready: boolean; csum_error: boolean; residue_error: boolean do
rule "clock"
  !finished()
  & (!replay_ready | replay_valid)
  & (!out_ready | fifo_count > 0)
  & (!csum_error | budget > 0)
  & (!residue_error | budget > 0)
  & !(csum_error & residue_error & budget < 2)
==>
var
  act_taken: boolean;
  wgt_taken: boolean;
  act_beat: beat_t;
  wgt_beat: beat_t;
  handshake: boolean;
  ignoring: boolean;
  hold: boolean;
  reject: boolean;
  commit: boolean;
  op: op_t;
  out_taken: boolean;
  rel: release_t;
  old_block: block_t;
  old_pending: boolean;
  old_fault: boolean;
begin
  -- pin transfers
  act_taken := act_source.valid & act_ready;
  wgt_taken := wgt_source.valid & wgt_ready;
  if act_taken then act_beat := act_source.offer; endif;
  if wgt_taken then wgt_beat := wgt_source.offer; endif;
  handshake := replay_valid & replay_ready;
  out_taken := out_ready & fifo_count > 0;
  ignoring := flush > 0;
  hold := replay_pending | flush > 0 | fault;
  old_pending := replay_pending;
  old_fault := fault;

  -- output collector
  if out_taken then
    assert sink_block < BLOCKS "output beat after the last block";
    assert committed[sink_block] "output of a block that has not committed";
    assert fifo[0].data.block = sink_block & fifo[0].entry = sink_entry
      "output out of block or entry order";
    assert fifo[0].data.epoch = commit_epoch[sink_block]
      "output carries data of a rejected attempt or of a later block";
    if sink_entry = ENTRIES - 1 then
      sink_entry := 0;
      sink_block := sink_block + 1;
    else
      sink_entry := sink_entry + 1;
    endif;
    for i: 0..FIFO_DEPTH - 2 do
      fifo[i] := fifo[i + 1];
    endfor;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
    credits := credits + 1;
  endif;

  -- release pipe
  for a := COLLECT_AGE to 1 by -1 do
    release_pipe[a] := release_pipe[a - 1];
  endfor;
  release_pipe[0].busy := false;
  undefine release_pipe[0].entry;
  undefine release_pipe[0].data;
  undefine release_pipe[0].read;
  if release_pipe[RELEASE_READ_AGE].busy then
    release_pipe[RELEASE_READ_AGE].read := !isundefined(output_entry[release_pipe[RELEASE_READ_AGE].entry].block);
    if release_pipe[RELEASE_READ_AGE].read then
      release_pipe[RELEASE_READ_AGE].data := output_entry[release_pipe[RELEASE_READ_AGE].entry];
    endif;
  endif;
  if release_pipe[COLLECT_AGE].busy then
    rel := release_pipe[COLLECT_AGE];
    assert rel.read "release read an entry that was never written";
    assert fifo_count < FIFO_DEPTH "collector overflow";
    fifo[fifo_count].entry := rel.entry;
    fifo[fifo_count].data := rel.data;
    fifo_count := fifo_count + 1;
    release_pipe[COLLECT_AGE].busy := false;
    undefine release_pipe[COLLECT_AGE].entry;
    undefine release_pipe[COLLECT_AGE].data;
    undefine release_pipe[COLLECT_AGE].read;
  endif;

  -- release issue
  if releasing & credits > 0 then
    release_pipe[0].busy := true;
    release_pipe[0].entry := release_index;
    credits := credits - 1;
    if release_index = ENTRIES - 1 then
      releasing := false;
      undefine release_block;
      release_index := 0;
    else
      release_index := release_index + 1;
    endif;
  endif;

  -- operations in flight
  for a := LAST_AGE to 1 by -1 do
    flight[a] := flight[a - 1];
  endfor;
  flight[0].kind := OP_NONE;
  undefine flight[0].entry;
  undefine flight[0].data;

  op := flight[DRAIN_WRITE_AGE];
  if op.kind = OP_DRAIN then
    output_entry[op.entry] := op.data;
  endif;

  op := flight[CSUM_AGE];
  if op.kind = OP_VERDICT & !ignoring then
    assert op.data.epoch = epoch "checksum verdict of dropped work counted";
    if csum_error then
      csum[op.data.block] := CSUM_FAIL;
      budget := budget - 1;
    else
      csum[op.data.block] := CSUM_PASS;
    endif;
  endif;

  op := flight[RESIDUE_AGE];
  if op.kind = OP_DRAIN & !ignoring then
    assert op.data.epoch = epoch "residue verdict of dropped work counted";
    residue_count[op.data.block] := residue_count[op.data.block] + 1;
    if residue_error then
      residue_fail[op.data.block] := true;
      budget := budget - 1;
    endif;
  endif;
  for a := RESIDUE_AGE to LAST_AGE do
    flight[a].kind := OP_NONE;
    undefine flight[a].entry;
    undefine flight[a].data;
  endfor;

  -- verdict of the oldest block
  reject := false;
  commit := false;
  if head < BLOCKS & !ignoring & !fault then
    if csum[head] = CSUM_FAIL
       | (residue_count[head] = ENTRIES & residue_fail[head]) then
      reject := true;
    elsif csum[head] = CSUM_PASS & residue_count[head] = ENTRIES then
      commit := true;
    endif;
  endif;

  -- weight issue
  if wgt_count > 0 & !wset[wset_load].full then
    wset[wset_load].full := true;
    wset[wset_load].data.block := wgt_buffer[0].block;
    wset[wset_load].data.epoch := wgt_buffer[0].epoch;
    wset_load := 1 - wset_load;
    buffer_pop(wgt_buffer, wgt_count);
  endif;

  -- operation issue
  if !fault & seq_block < BLOCKS then
    switch phase
    case PHASE_ACC:
      if act_count > 0 & wset[wset_use].full then
        assert act_buffer[0].block = seq_block & act_buffer[0].index = seq_index
               & act_buffer[0].epoch = epoch
          "accumulate takes a beat from before the replay or out of order";
        assert wset[wset_use].data.block = seq_block & wset[wset_use].data.epoch = epoch
          "accumulate uses a weight set from before the replay";
        accumulator[seq_index].block := act_buffer[0].block;
        accumulator[seq_index].epoch := act_buffer[0].epoch;
        buffer_pop(act_buffer, act_count);
        if seq_index = SLOTS - 1 then
          wset[wset_use].full := false;
          undefine wset[wset_use].data;
          wset_use := 1 - wset_use;
          phase := PHASE_SUM;
          seq_index := 0;
        else
          seq_index := seq_index + 1;
        endif;
      endif;
    case PHASE_SUM:
      if seq_index = SLOTS - 1 then
        flight[0].kind := OP_VERDICT;
        flight[0].data.block := seq_block;
        flight[0].data.epoch := epoch;
        phase := PHASE_DRAIN;
        seq_index := 0;
      else
        seq_index := seq_index + 1;
      endif;
    case PHASE_DRAIN:
      if drain_allowed(seq_index) then
        flight[0].kind := OP_DRAIN;
        flight[0].entry := seq_index;
        flight[0].data := accumulator[seq_index / CHANNELS];
        if seq_index = ENTRIES - 1 then
          seq_block := seq_block + 1;
          phase := PHASE_ACC;
          seq_index := 0;
          undefine accumulator;
        else
          seq_index := seq_index + 1;
        endif;
      endif;
    endswitch;
  endif;

  -- input buffers, a beat taken at edge H is issued from edge H + 1
  if act_taken & !(FLUSH_CLEARS_BUFFERS & hold) then
    buffer_push(act_buffer, act_count, act_beat);
  endif;
  if wgt_taken & !(FLUSH_CLEARS_BUFFERS & hold) then
    buffer_push(wgt_buffer, wgt_count, wgt_beat);
  endif;

  -- replay handshake
  if handshake then
    replay_pending := false;
    epoch := epoch + 1;
  endif;

  -- commit
  if commit then
    assert !releasing "commit while the block before is still releasing";
    committed[head] := true;
    commit_epoch[head] := epoch;
    if retry & retry_block = head then
      retry := false;
      undefine retry_block;
    endif;
    releasing := true;
    release_block := head;
    release_index := 0;
    csum[head] := CSUM_PENDING;
    residue_count[head] := 0;
    residue_fail[head] := false;
    head := head + 1;
  endif;

  -- reject: the sequencer and the verdict tables restart at the rejected block
  if reject then
    old_block := head;
    rejects[old_block] := rejects[old_block] + 1;
    if retry & retry_block = old_block then
      fault := true;
    else
      replay_pending := true;
      replay_block := old_block;
      retry := true;
      retry_block := old_block;
    endif;
    flush := FLUSH_CYCLES;
    buffer_clear(act_buffer, act_count);
    buffer_clear(wgt_buffer, wgt_count);
    for b: 0..1 do
      wset[b].full := false;
      undefine wset[b].data;
    endfor;
    wset_load := 0;
    wset_use := 0;
    seq_block := old_block;
    phase := PHASE_ACC;
    seq_index := 0;
    undefine accumulator;
    for b: block_t do
      if b >= old_block then
        csum[b] := CSUM_PENDING;
        residue_count[b] := 0;
        residue_fail[b] := false;
      endif;
    endfor;
  elsif flush > 0 then
    flush := flush - 1;
  endif;

  -- sources see the pins of this edge
  source_step(act_source, act_taken, SLOTS, handshake, act_choice);
  source_step(wgt_source, wgt_taken, 1, handshake, wgt_choice);

  -- pin registers follow the hub one edge late
  replay_valid := old_pending & !handshake;
  fault_pin := old_fault;
  act_ready := !hold & act_count < BUFFER_DEPTH;
  wgt_ready := !hold & wgt_count < BUFFER_DEPTH;
  if !replay_pending then
    undefine replay_block;
  endif;
end;
endruleset;

rule "run again"
  finished()
==>
begin
  engine_init();
end;

-- properties

invariant "fault only after a rejected retry"
  fault -> exists b: block_t do rejects[b] = 2 endexists;

invariant "a rejected retry raises fault"
  (exists b: block_t do rejects[b] = 2 endexists) -> fault;

invariant "commits in block order"
  forall b: block_t do committed[b] = (b < head) endforall;

invariant "every committed block leaves"
  finished() -> sink_block = head;

invariant "no replay request after fault"
  fault -> !replay_pending;

invariant "ready low while a replay is requested"
  (replay_valid | fault_pin) -> !act_ready & !wgt_ready;

liveness "the engine finishes or faults"
  finished();
