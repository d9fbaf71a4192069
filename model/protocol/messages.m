-- S = 2 beats a block on one input stream that stands for both, and two
-- output beats a block. Weights follow the same replay rules as activations.

const
  BLOCKS: 3;
  BEATS: 2;
  OUTPUTS: 2;
  MISMATCHES: 2;
  BUFFER_DEPTH: 2;
  IN_FLIGHT: 2;

type
  block_t: 0..BLOCKS - 1;
  block_count_t: 0..BLOCKS;
  beat_index_t: 0..BEATS - 1;
  output_index_t: 0..OUTPUTS - 1;
  epoch_t: 0..MISMATCHES;
  budget_t: 0..MISMATCHES;
  buffer_count_t: 0..BUFFER_DEPTH;
  flight_count_t: 0..IN_FLIGHT;

  beat_t: record
    block: block_t;
    index: beat_index_t;
    epoch: epoch_t;
  end;

  check_stage_t: enum { CHECK_CSUM, CHECK_RESIDUE };

  work_t: record
    block: block_t;
    epoch: epoch_t;
    stage: check_stage_t;
  end;

  verdict_t: record
    full: boolean;
    block: block_t;
    epoch: epoch_t;
    stage: check_stage_t;
    pass: boolean;
  end;

  to_source_kind_t: enum { TO_SOURCE_NONE, REPLAY_REQUEST, FAULT };
  to_source_t: record
    kind: to_source_kind_t;
    block: block_t;
  end;

  out_t: record
    full: boolean;
    block: block_t;
    epoch: epoch_t;
    index: output_index_t;
  end;

  engine_state_t: enum { ENGINE_RUN, ENGINE_REPLAY, ENGINE_FAULT };
  source_state_t: enum { SOURCE_RUN, SOURCE_WINDOW, SOURCE_STOPPED };

var
  -- source
  source_state: source_state_t;
  source_block: block_count_t;
  source_index: beat_index_t;
  source_replay: block_t;
  source_epoch: epoch_t;
  offer_valid: boolean;
  offer: beat_t;

  -- channels
  to_source: to_source_t;
  replay_ack: boolean;
  verdict: verdict_t;
  out: out_t;

  -- engine
  engine_state: engine_state_t;
  epoch: epoch_t;
  buffer: array [buffer_count_t] of beat_t;
  buffer_count: buffer_count_t;
  accept_block: block_count_t;
  accept_index: beat_index_t;
  head: block_count_t;
  csum_passed: boolean;
  flushing: boolean;
  handshake_done: boolean;
  retry: boolean;
  retry_block: block_t;
  release_block: block_count_t;
  release_index: output_index_t;

  -- checks in flight, oldest first
  work: array [flight_count_t] of work_t;
  work_count: flight_count_t;
  budget: budget_t;

  -- sink and ghost state
  sink_block: block_count_t;
  sink_index: output_index_t;
  commit_epoch: array [block_t] of epoch_t;
  rejects: array [block_t] of 0..2;

procedure init();
begin
  source_state := SOURCE_RUN;
  source_block := 0;
  source_index := 0;
  undefine source_replay;
  source_epoch := 0;
  offer_valid := false;
  undefine offer;
  to_source.kind := TO_SOURCE_NONE;
  undefine to_source.block;
  replay_ack := false;
  verdict.full := false;
  undefine verdict.block;
  undefine verdict.epoch;
  undefine verdict.stage;
  undefine verdict.pass;
  out.full := false;
  undefine out.block;
  undefine out.epoch;
  undefine out.index;
  engine_state := ENGINE_RUN;
  epoch := 0;
  undefine buffer;
  buffer_count := 0;
  accept_block := 0;
  accept_index := 0;
  head := 0;
  csum_passed := false;
  flushing := false;
  handshake_done := false;
  retry := false;
  undefine retry_block;
  release_block := 0;
  release_index := 0;
  undefine work;
  work_count := 0;
  budget := MISMATCHES;
  sink_block := 0;
  sink_index := 0;
  undefine commit_epoch;
  for b: block_t do
    rejects[b] := 0;
  endfor;
end;

function finished(): boolean;
begin
  return (head = BLOCKS | engine_state = ENGINE_FAULT)
         & sink_block = head & !out.full & work_count = 0 & !verdict.full;
end;

function dropped_work_left(): boolean;
begin
  return (verdict.full & verdict.epoch != epoch)
         | exists i: flight_count_t do i < work_count & work[i].epoch != epoch endexists;
end;

startstate "reset"
  init();
endstartstate;

-- source

rule "source offers a beat"
  !offer_valid & source_state != SOURCE_STOPPED & source_block < BLOCKS
==>
begin
  offer_valid := true;
  offer.block := source_block;
  offer.index := source_index;
  offer.epoch := source_epoch;
end;

rule "source withdraws a beat"
  offer_valid & source_state = SOURCE_WINDOW
==>
begin
  offer_valid := false;
  undefine offer;
end;

rule "source receives"
  to_source.kind != TO_SOURCE_NONE
==>
begin
  switch to_source.kind
  case REPLAY_REQUEST:
    if source_state != SOURCE_RUN then
      error "replay request while the source is not running";
    endif;
    source_state := SOURCE_WINDOW;
    source_replay := to_source.block;
  case FAULT:
    if source_state = SOURCE_WINDOW then
      error "fault while a replay request is open";
    endif;
    source_state := SOURCE_STOPPED;
    offer_valid := false;
    undefine offer;
  endswitch;
  to_source.kind := TO_SOURCE_NONE;
  undefine to_source.block;
end;

-- the offered beat may still be the one held from before the reject
rule "source completes the replay handshake"
  source_state = SOURCE_WINDOW & !replay_ack
==>
begin
  replay_ack := true;
  source_state := SOURCE_RUN;
  source_block := source_replay;
  source_index := 0;
  source_epoch := source_epoch + 1;
  undefine source_replay;
  offer_valid := false;
  undefine offer;
end;

-- engine

rule "engine accepts a beat"
  offer_valid & engine_state = ENGINE_RUN & buffer_count < BUFFER_DEPTH
==>
begin
  buffer[buffer_count] := offer;
  buffer_count := buffer_count + 1;
  offer_valid := false;
  undefine offer;
  if source_index = BEATS - 1 then
    source_index := 0;
    source_block := source_block + 1;
  else
    source_index := source_index + 1;
  endif;
end;

rule "engine accumulates a beat"
  buffer_count > 0 & engine_state = ENGINE_RUN & accept_block < BLOCKS
  & (accept_index > 0 | work_count < IN_FLIGHT)
==>
begin
  assert buffer[0].block = accept_block & buffer[0].index = accept_index
         & buffer[0].epoch = epoch
    "a beat from before the replay is used, or beats out of order";
  buffer[0] := buffer[1];
  undefine buffer[BUFFER_DEPTH - 1];
  buffer_count := buffer_count - 1;
  if accept_index = BEATS - 1 then
    work[work_count].block := accept_block;
    work[work_count].epoch := epoch;
    work[work_count].stage := CHECK_CSUM;
    work_count := work_count + 1;
    accept_index := 0;
    accept_block := accept_block + 1;
  else
    accept_index := accept_index + 1;
  endif;
end;

ruleset pass: boolean do
rule "checker returns a verdict"
  work_count > 0 & !verdict.full & (pass | budget > 0 | work[0].epoch != epoch)
==>
begin
  verdict.full := true;
  verdict.block := work[0].block;
  verdict.epoch := work[0].epoch;
  verdict.stage := work[0].stage;
  verdict.pass := pass;
  if !pass & work[0].epoch = epoch then
    budget := budget - 1;
  endif;
  if work[0].stage = CHECK_CSUM then
    work[0].stage := CHECK_RESIDUE;
  else
    for i: 0..IN_FLIGHT - 2 do
      work[i] := work[i + 1];
    endfor;
    undefine work[IN_FLIGHT - 1];
    work_count := work_count - 1;
  endif;
end;
endruleset;

rule "engine receives a verdict"
  verdict.full
==>
var
  reject: boolean;
begin
  reject := false;
  if flushing & verdict.epoch != epoch then
    -- dropped work, ignored until the flush ends
  elsif engine_state != ENGINE_RUN | verdict.epoch != epoch | verdict.block != head then
    error "verdict that the engine does not expect";
  elsif verdict.stage = CHECK_CSUM then
    if csum_passed then
      error "second checksum verdict for one block";
    endif;
    if verdict.pass then
      csum_passed := true;
    else
      reject := true;
    endif;
  else
    if !csum_passed then
      error "residue verdict before the checksum verdict";
    endif;
    csum_passed := false;
    if verdict.pass then
      commit_epoch[head] := epoch;
      if retry & retry_block = head then
        retry := false;
        undefine retry_block;
      endif;
      head := head + 1;
    else
      reject := true;
    endif;
  endif;

  if reject then
    rejects[head] := rejects[head] + 1;
    csum_passed := false;
    undefine buffer;
    buffer_count := 0;
    accept_block := head;
    accept_index := 0;
    flushing := true;
    epoch := epoch + 1;
    assert to_source.kind = TO_SOURCE_NONE "message to the source still waiting";
    if retry & retry_block = head then
      engine_state := ENGINE_FAULT;
      to_source.kind := FAULT;
    else
      engine_state := ENGINE_REPLAY;
      handshake_done := false;
      retry := true;
      retry_block := head;
      to_source.kind := REPLAY_REQUEST;
      to_source.block := head;
    endif;
  endif;

  verdict.full := false;
  undefine verdict.block;
  undefine verdict.epoch;
  undefine verdict.stage;
  undefine verdict.pass;
end;

rule "engine receives the replay handshake"
  replay_ack
==>
begin
  if engine_state != ENGINE_REPLAY | handshake_done then
    error "replay handshake that the engine does not expect";
  endif;
  handshake_done := true;
  replay_ack := false;
end;

-- the flush ends once no result of dropped work is left in flight
rule "flush ends"
  flushing & !dropped_work_left()
==>
begin
  flushing := false;
end;

rule "engine resumes"
  engine_state = ENGINE_REPLAY & handshake_done & !flushing
==>
begin
  engine_state := ENGINE_RUN;
  handshake_done := false;
end;

rule "engine releases an output beat"
  release_block < head & !out.full
==>
begin
  out.full := true;
  out.block := release_block;
  out.epoch := commit_epoch[release_block];
  out.index := release_index;
  if release_index = OUTPUTS - 1 then
    release_index := 0;
    release_block := release_block + 1;
  else
    release_index := release_index + 1;
  endif;
end;

-- sink, with out_ready free

rule "sink takes an output beat"
  out.full
==>
begin
  if out.block != sink_block | out.index != sink_index | sink_block >= head then
    error "output beat that the sink does not expect";
  endif;
  assert out.epoch = commit_epoch[out.block] "output of a rejected attempt";
  if sink_index = OUTPUTS - 1 then
    sink_index := 0;
    sink_block := sink_block + 1;
  else
    sink_index := sink_index + 1;
  endif;
  out.full := false;
  undefine out.block;
  undefine out.epoch;
  undefine out.index;
end;

rule "run again"
  finished()
==>
begin
  init();
end;

-- properties

invariant "fault only after a rejected retry"
  engine_state = ENGINE_FAULT -> exists b: block_t do rejects[b] = 2 endexists;

invariant "a rejected retry raises fault"
  (exists b: block_t do rejects[b] = 2 endexists) -> engine_state = ENGINE_FAULT;

invariant "no beat taken between reject and resume"
  engine_state != ENGINE_RUN -> buffer_count = 0;

invariant "outputs only of committed blocks"
  sink_block <= head & release_block <= head;

liveness "the engine finishes or faults"
  finished();
