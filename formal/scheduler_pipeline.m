-- Scheduler pipeline, cycle by cycle

const
  TRACKS: 2;
  ENGINES: 1;
  RESETS: 1;
  -- Limit cancels and retasks together, or a cancel would meet every
  -- progress property and retasks would triple the states.
  CHANGES: 1;
  DWELLS: 2;

type
  track_t: scalarset(TRACKS);
  engine_t: scalarset(ENGINES);
  generation_t: 0..RESETS;
  dwell_t: 0..DWELLS-1;
  value_t: 0..1;
  owner_t: enum { STORE, JOB, LOOP };
  -- NARROW issues like TRACK, so the model keeps one of them
  mode_t: enum { ACQUIRE, TRACK };
  kind_t: enum { PREDICT, CANCEL, RETASK };
  op_kind_t: enum { RECLAIM, RESULT, HANDOFF_DONE, ACQ_RESULT, WRITEBACK, COMMAND,
                    ISSUE, HANDOFF_ISSUE, ACQ_ISSUE };
  loop_state_t: enum { IDLE, BUSY, DONE, HANDED };
  search_state_t: enum { FREE, PLAN, ASK, FLIGHT, ENDED, FINISH };

  entry_t: record
    active: boolean;
    owner: owner_t;
    mode: mode_t;
    dwell: dwell_t;
  end;

  job_t: record
    track: track_t;
    generation: generation_t;
    dwell: dwell_t;
    value: value_t;
    handoff: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    track: track_t;
    engine: engine_t;
    job: job_t;
    command: kind_t;
    entry: entry_t;
    value: value_t;
    mode: mode_t;
    from_handoff: boolean;
    apply: boolean;
  end;

  booking_t: record
    busy: boolean;
    track: track_t;
    handoff: boolean;
  end;

  slot_t: record
    busy: boolean;
    job: job_t;
  end;

  request_t: record
    valid: boolean;
    engine: engine_t;
    job: job_t;
  end;

  result_t: record
    valid: boolean;
    engine: engine_t;
    job: job_t;
    ok: boolean;
  end;

  message_t: record
    valid: boolean;
    job: job_t;
  end;

  loop_t: record
    state: loop_state_t;
    job: job_t;
    base: value_t;
  end;

  search_t: record
    state: search_state_t;
    track: track_t;
    generation: generation_t;
    dwell: dwell_t;
    base: value_t;
    engine: engine_t;
    ok: boolean;
    confirmed: boolean;
    release: boolean;
  end;

  command_t: record
    valid: boolean;
    taken: boolean;
    parked: boolean;
    kind: kind_t;
    track: track_t;
  end;

var
  -- ctl tables
  track_table: array [track_t] of entry_t;
  context_table: array [track_t] of value_t;
  job_table: array [engine_t] of booking_t;
  group_table: booking_t;
  command: command_t;
  queue: array [0..TRACKS-1] of job_t;
  queue_count: 0..TRACKS;
  generation: generation_t;
  sweep: array [track_t] of boolean;
  search: search_t;

  -- pipeline registers
  s1: op_t;
  s2: op_t;
  s3: op_t;

  -- crossings and partners
  request: request_t;
  result: result_t;
  engine: array [engine_t] of slot_t;
  acq_request: message_t;
  group: slot_t;
  acq_result: message_t;
  loop: loop_t;
  pool_reset_seen: boolean;
  abort_pending: boolean;
  resets_left: 0..RESETS;
  changes_left: 0..CHANGES;

-- Helpers

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.track;
  undefine op.engine;
  undefine op.job;
  undefine op.command;
  undefine op.entry;
  undefine op.value;
  undefine op.mode;
  undefine op.from_handoff;
  undefine op.apply;
end;

procedure retire_entry(t: track_t);
begin
  track_table[t].active := false;
  undefine track_table[t].owner;
  undefine track_table[t].mode;
  undefine track_table[t].dwell;
  undefine context_table[t];
end;

procedure free_booking(var booking: booking_t);
begin
  booking.busy := false;
  undefine booking.track;
  undefine booking.handoff;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.engine;
  undefine request.job;
end;

procedure clear_result();
begin
  result.valid := false;
  undefine result.engine;
  undefine result.job;
  undefine result.ok;
end;

procedure clear_message(var message: message_t);
begin
  message.valid := false;
  undefine message.job;
end;

procedure clear_command();
begin
  command.valid := false;
  command.taken := false;
  command.parked := false;
  undefine command.kind;
  undefine command.track;
end;

procedure clear_loop();
begin
  loop.state := IDLE;
  undefine loop.job;
  undefine loop.base;
end;

procedure clear_search();
begin
  search.state := FREE;
  undefine search.track;
  undefine search.generation;
  undefine search.dwell;
  undefine search.base;
  undefine search.engine;
  undefine search.ok;
  undefine search.confirmed;
  search.release := false;
end;

procedure free_slot(var slot: slot_t);
begin
  slot.busy := false;
  undefine slot.job;
end;

-- A release still pending keeps the entry it names
procedure finish_search(confirmed: boolean);
begin
  search.state := FINISH;
  if !search.release then
    undefine search.engine;
  end;
  undefine search.ok;
  search.confirmed := confirmed;
end;

function is_issue(kind: op_kind_t): boolean;
begin
  return kind = ISSUE | kind = HANDOFF_ISSUE | kind = ACQ_ISSUE;
end;

procedure squash_issue(var op: op_t);
begin
  if op.valid then
    if op.kind = ISSUE | op.kind = HANDOFF_ISSUE | op.kind = ACQ_ISSUE then
      clear_op(op);
    end;
  end;
end;

function in_pipe(op: op_t; t: track_t): boolean;
begin
  return op.valid & op.track = t;
end;

function interlocked(t: track_t): boolean;
begin
  return in_pipe(s1, t) | in_pipe(s2, t);
end;

function kind_in_pipe(op: op_t; kind: op_kind_t): boolean;
begin
  return op.valid & op.kind = kind;
end;

function issue_in_pipe(): boolean;
begin
  return (s1.valid & is_issue(s1.kind)) | (s2.valid & is_issue(s2.kind))
         | (s3.valid & is_issue(s3.kind));
end;

function done_in_pipe(): boolean;
begin
  return kind_in_pipe(s1, HANDOFF_DONE) | kind_in_pipe(s2, HANDOFF_DONE)
         | kind_in_pipe(s3, HANDOFF_DONE);
end;

function current_job(job: job_t; t: track_t): boolean;
begin
  return job.track = t & job.generation = generation & !job.handoff;
end;

function current_handoff(job: job_t): boolean;
begin
  return job.handoff & job.generation = generation;
end;

function op_holds_job(op: op_t; t: track_t): boolean;
begin
  return op.valid & (op.kind = RESULT | op.kind = ACQ_RESULT) & current_job(op.job, t);
end;

function op_holds_handoff(op: op_t; t: track_t): boolean;
begin
  return op.valid & op.kind = WRITEBACK & op.from_handoff & op.track = t;
end;

function reclaim_pending(t: track_t): boolean;
begin
  return pool_reset_seen | sweep[t]
         | (s1.valid & s1.kind = RECLAIM & s1.track = t)
         | (s2.valid & s2.kind = RECLAIM & s2.track = t)
         | (s3.valid & s3.kind = RECLAIM & s3.track = t);
end;

function job_items(t: track_t): 0..10;
var count: 0..10;
begin
  count := 0;
  if request.valid & current_job(request.job, t) then count := count + 1; end;
  for e: engine_t do
    if engine[e].busy & current_job(engine[e].job, t) then count := count + 1; end;
  end;
  if result.valid & current_job(result.job, t) then count := count + 1; end;
  if acq_request.valid & current_job(acq_request.job, t) then count := count + 1; end;
  if group.busy & current_job(group.job, t) then count := count + 1; end;
  if acq_result.valid & current_job(acq_result.job, t) then count := count + 1; end;
  if op_holds_job(s1, t) then count := count + 1; end;
  if op_holds_job(s2, t) then count := count + 1; end;
  if op_holds_job(s3, t) then count := count + 1; end;
  return count;
end;

-- The hand-off search holds its track under owner LOOP until its write-back
function loop_items(t: track_t): 0..7;
var count: 0..7;
begin
  count := 0;
  for i := 0 to TRACKS-1 do
    if i < queue_count then
      if queue[i].track = t then count := count + 1; end;
    end;
  end;
  if loop.state != IDLE & loop.job.track = t then count := count + 1; end;
  if search.state != FREE & search.track = t then count := count + 1; end;
  if op_holds_handoff(s1, t) then count := count + 1; end;
  if op_holds_handoff(s2, t) then count := count + 1; end;
  if op_holds_handoff(s3, t) then count := count + 1; end;
  return count;
end;

-- Every change of a track's owner or activity is an S3 write of its entry
function writes_track(op: op_t; t: track_t): boolean;
begin
  if !op.valid then
    return false;
  end;
  if op.track != t then
    return false;
  end;
  switch op.kind
  case WRITEBACK:
    return true;
  case HANDOFF_ISSUE, HANDOFF_DONE:
    return false;
  else
    return op.apply;
  end;
end;

function dwell_of_search(job: job_t): boolean;
begin
  return search.state = FLIGHT & search.track = job.track & search.generation = job.generation;
end;

-- Reset state

startstate "power on"
begin
  for t: track_t do
    retire_entry(t);
    sweep[t] := false;
  end;
  for e: engine_t do
    free_booking(job_table[e]);
    free_slot(engine[e]);
  end;
  free_booking(group_table);
  free_slot(group);
  clear_command();
  for i := 0 to TRACKS-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  generation := 0;
  clear_search();
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_request();
  clear_result();
  clear_message(acq_request);
  clear_message(acq_result);
  clear_loop();
  pool_reset_seen := false;
  abort_pending := false;
  resets_left := RESETS;
  changes_left := CHANGES;
end;

-- ctl clock

procedure clock(ready: track_t; free: engine_t; scan: boolean);
var
  selected: op_t;
  read: op_t;
  decided: op_t;
  t: track_t;
  issue_allowed: boolean;
begin
  -- Deliver last cycle's requests to the pool
  if request.valid then
    if engine[request.engine].busy then
      error "request to a busy engine";
    end;
    engine[request.engine].busy := true;
    engine[request.engine].job := request.job;
    clear_request();
  end;
  if acq_request.valid then
    if group.busy then
      error "acquisition start to a busy group";
    end;
    group.busy := true;
    group.job := acq_request.job;
    clear_message(acq_request);
  end;

  -- Start the reclaim sweep
  if pool_reset_seen then
    generation := generation + 1;
    for e: engine_t do
      free_booking(job_table[e]);
    end;
    free_booking(group_table);
    for u: track_t do
      sweep[u] := track_table[u].active;
    end;
    squash_issue(s1);
    squash_issue(s2);
    squash_issue(s3);
    pool_reset_seen := false;
  end;

  -- Take the beats of a track under search ahead of S0
  -- A beat of another generation is dropped. The last beat posts the release
  -- of the dwell's job-table entry, which S0 takes without the controller.
  if result.valid & search.state != FREE then
    if result.job.track = search.track then
      if result.job.generation = generation then
        if search.state != FLIGHT then
          error "beat for a search with no dwell in flight";
        end;
        if !result.job.handoff then
          error "tracking beat taken by the hand-off";
        end;
        search.state := ENDED;
        search.ok := result.ok;
        search.release := true;
      end;
      clear_result();
    end;
  end;

  -- S0 select
  -- S0 to S2 see the tables as they were before this cycle's S3 write, as in
  -- the RTL, where every read is registered on the edge that also writes.
  issue_allowed := !issue_in_pipe() & !abort_pending & !exists u: track_t do sweep[u] end;
  clear_op(selected);
  if sweep[ready] & !interlocked(ready) then
    selected.valid := true;
    selected.kind := RECLAIM;
    selected.track := ready;
    sweep[ready] := false;
  elsif result.valid & !interlocked(result.job.track) then
    selected.valid := true;
    selected.kind := RESULT;
    selected.track := result.job.track;
    selected.engine := result.engine;
    selected.job := result.job;
    clear_result();
  elsif search.release & !done_in_pipe() & !interlocked(search.track) then
    selected.valid := true;
    selected.kind := HANDOFF_DONE;
    selected.track := search.track;
    selected.engine := search.engine;
    selected.job.track := search.track;
    selected.job.generation := search.generation;
    selected.job.dwell := search.dwell;
    selected.job.value := search.base;
    selected.job.handoff := true;
  elsif acq_result.valid & search.state = FREE & !interlocked(acq_result.job.track) then
    selected.valid := true;
    selected.kind := ACQ_RESULT;
    selected.track := acq_result.job.track;
    selected.job := acq_result.job;
    clear_message(acq_result);
  elsif loop.state = DONE & !interlocked(loop.job.track) then
    selected.valid := true;
    selected.kind := WRITEBACK;
    selected.track := loop.job.track;
    selected.job := loop.job;
    selected.from_handoff := false;
    loop.state := HANDED;
  elsif search.state = FINISH & !search.release & !interlocked(search.track) then
    -- Free the search once its write-back is taken, as the RTL does
    selected.valid := true;
    selected.kind := WRITEBACK;
    selected.track := search.track;
    selected.job.track := search.track;
    selected.job.generation := search.generation;
    selected.job.dwell := search.dwell;
    selected.job.value := search.base;
    selected.job.handoff := true;
    selected.value := 1 - search.base;
    selected.mode := search.confirmed ? TRACK : ACQUIRE;
    selected.from_handoff := true;
    clear_search();
  elsif command.valid & !command.taken & (!command.parked | writes_track(s3, command.track))
        & !interlocked(command.track) then
    selected.valid := true;
    selected.kind := COMMAND;
    selected.track := command.track;
    selected.command := command.kind;
    command.taken := true;
  elsif scan & issue_allowed & !interlocked(ready) & track_table[ready].active
        & track_table[ready].mode = TRACK
        & !job_table[free].busy & !engine[free].busy then
    selected.valid := true;
    selected.kind := ISSUE;
    selected.track := ready;
    selected.engine := free;
  elsif search.state = ASK & issue_allowed & !interlocked(search.track)
        & !job_table[free].busy & !engine[free].busy then
    selected.valid := true;
    selected.kind := HANDOFF_ISSUE;
    selected.track := search.track;
    selected.engine := free;
    selected.job.track := search.track;
    selected.job.generation := search.generation;
    selected.job.dwell := search.dwell;
    selected.job.value := search.base;
    selected.job.handoff := true;
  elsif scan & issue_allowed & !interlocked(ready) & track_table[ready].active
        & track_table[ready].mode = ACQUIRE
        & !group_table.busy & !group.busy then
    selected.valid := true;
    selected.kind := ACQ_ISSUE;
    selected.track := ready;
  end;

  -- S1 read
  read := s1;
  if read.valid then
    read.entry := track_table[read.track];
    if track_table[read.track].active & read.kind != WRITEBACK then
      read.value := context_table[read.track];
    end;
  end;

  -- S2 decide
  decided := s2;
  if decided.valid then
    t := decided.track;
    switch decided.kind
    case RECLAIM:
      decided.apply := decided.entry.active;
      if decided.apply then
        decided.apply := decided.entry.owner = JOB;
      end;
    case RESULT, ACQ_RESULT:
      decided.apply := decided.job.generation = generation;
      if decided.apply then
        if decided.job.handoff then
          error "hand-off beat on the result path";
        end;
        if !decided.entry.active then
          error "result for a retired track";
        end;
        if decided.entry.owner != JOB then
          error "result for a context not held by a job";
        end;
        assert decided.entry.dwell = decided.job.dwell "result for another dwell";
      end;
    case HANDOFF_DONE:
      decided.apply := decided.job.generation = generation;
      if decided.apply then
        if !(job_table[decided.engine].busy & job_table[decided.engine].handoff
             & job_table[decided.engine].track = t) then
          error "hand-off done for an entry it does not hold";
        end;
      end;
    case WRITEBACK:
      if !decided.entry.active then
        error "write-back to a retired track";
      end;
      if decided.entry.owner != LOOP then
        error "write-back to a context the loop processor does not own";
      end;
      assert decided.entry.dwell = decided.job.dwell "write-back for another dwell";
      decided.apply := true;
    case COMMAND:
      decided.apply := !decided.entry.active;
      if !decided.apply then
        decided.apply := decided.entry.owner = STORE;
      end;
    case ISSUE:
      decided.apply := decided.entry.active;
      if decided.apply then
        decided.apply := decided.entry.owner = STORE & decided.entry.mode = TRACK;
      end;
    case ACQ_ISSUE:
      decided.apply := decided.entry.active;
      if decided.apply then
        decided.apply := decided.entry.owner = STORE & decided.entry.mode = ACQUIRE;
      end;
    case HANDOFF_ISSUE:
      decided.apply := decided.entry.active & decided.job.generation = generation;
      if decided.apply then
        decided.apply := decided.entry.owner = LOOP;
      end;
    end;
  end;

  -- S3 write
  if s3.valid then
    t := s3.track;
    switch s3.kind
    case RECLAIM:
      if s3.apply then
        track_table[t].owner := STORE;
        track_table[t].dwell := (track_table[t].dwell + 1) % DWELLS;
      end;
    case RESULT:
      if s3.apply then
        assert queue_count < TRACKS "result queue overflow";
        track_table[t].owner := LOOP;
        queue[queue_count] := s3.job;
        queue_count := queue_count + 1;
        free_booking(job_table[s3.engine]);
      end;
    case ACQ_RESULT:
      if s3.apply then
        if search.state != FREE then
          error "acquisition result accepted with no free search";
        end;
        track_table[t].owner := LOOP;
        free_booking(group_table);
        search.state := PLAN;
        search.track := t;
        search.generation := generation;
        search.dwell := s3.entry.dwell;
        search.base := s3.value;
      end;
    case HANDOFF_DONE:
      -- A release of an old generation is taken and dropped
      search.release := false;
      if search.state = FINISH then
        undefine search.engine;
      end;
      if s3.apply then
        free_booking(job_table[s3.engine]);
        if search.state = ENDED & search.track = t & search.generation = s3.job.generation then
          if search.ok then
            search.state := PLAN;
            undefine search.engine;
            undefine search.ok;
          else
            finish_search(false);
          end;
        end;
      end;
    case WRITEBACK:
      track_table[t].owner := STORE;
      track_table[t].dwell := (s3.job.dwell + 1) % DWELLS;
      if s3.from_handoff then
        assert context_table[t] = s3.job.value "context changed under the hand-off";
        track_table[t].mode := s3.mode;
        context_table[t] := s3.value;
      else
        clear_loop();
      end;
    case COMMAND:
      if s3.apply then
        switch s3.command
        case PREDICT:
          if !s3.entry.active then
            track_table[t].active := true;
            track_table[t].owner := STORE;
            track_table[t].mode := ACQUIRE;
            track_table[t].dwell := 0;
            context_table[t] := 0;
          end;
        case CANCEL:
          if s3.entry.active then
            retire_entry(t);
          end;
        case RETASK:
          if s3.entry.active then
            track_table[t].mode := TRACK;
            context_table[t] := 1 - s3.value;
          end;
        end;
        clear_command();
      else
        command.taken := false;
        command.parked := true;
      end;
    case ISSUE:
      if s3.apply then
        track_table[t].owner := JOB;
        job_table[s3.engine].busy := true;
        job_table[s3.engine].track := t;
        job_table[s3.engine].handoff := false;
        request.valid := true;
        request.engine := s3.engine;
        request.job.track := t;
        request.job.generation := generation;
        request.job.dwell := s3.entry.dwell;
        request.job.value := s3.value;
        request.job.handoff := false;
      end;
    case HANDOFF_ISSUE:
      if s3.apply then
        if !(search.state = ASK & search.track = t) then
          error "hand-off dwell issued for no waiting search";
        end;
        job_table[s3.engine].busy := true;
        job_table[s3.engine].track := t;
        job_table[s3.engine].handoff := true;
        request.valid := true;
        request.engine := s3.engine;
        request.job := s3.job;
        request.job.generation := generation;
        search.state := FLIGHT;
        search.engine := s3.engine;
      elsif search.state = ASK & search.track = t then
        finish_search(false);
      end;
    case ACQ_ISSUE:
      if s3.apply then
        track_table[t].owner := JOB;
        group_table.busy := true;
        group_table.track := t;
        group_table.handoff := false;
        acq_request.valid := true;
        acq_request.job.track := t;
        acq_request.job.generation := generation;
        acq_request.job.dwell := s3.entry.dwell;
        acq_request.job.value := s3.value;
        acq_request.job.handoff := false;
      end;
    end;
  end;

  -- Take up a parked command once S3 has written its track
  if command.valid & command.parked & writes_track(s3, command.track) then
    command.parked := false;
  end;

  -- Advance the pipeline
  s3 := decided;
  s2 := read;
  s1 := selected;
end;

-- The ready scanner offers one track, and free is the entry that S0 books
ruleset ready: track_t; free: engine_t; scan: boolean do
  rule "ctl clock"
    true
  ==>
  begin
    clock(ready, free, scan);
  end;
end;

-- Host

ruleset k: kind_t; t: track_t do
  rule "host queues command"
    !command.valid & (k = PREDICT | changes_left > 0)
  ==>
  begin
    command.valid := true;
    command.taken := false;
    command.parked := false;
    command.kind := k;
    command.track := t;
    if k != PREDICT then
      changes_left := changes_left - 1;
    end;
  end;
end;

-- Pool

ruleset e: engine_t; ok: boolean do
  rule "engine sends result"
    engine[e].busy & !result.valid & (ok | engine[e].job.handoff)
  ==>
  begin
    result.valid := true;
    result.engine := e;
    result.job := engine[e].job;
    result.ok := ok;
    free_slot(engine[e]);
  end;
end;

rule "group sends acquisition result"
  group.busy & !acq_result.valid
==>
begin
  acq_result.valid := true;
  acq_result.job := group.job;
  free_slot(group);
end;

rule "pool reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for e: engine_t do
    free_slot(engine[e]);
  end;
  free_slot(group);
  clear_result();
  clear_message(acq_result);
  pool_reset_seen := true;
  abort_pending := false;
end;

rule "pool drops jobs after ctl reset"
  abort_pending
==>
begin
  for e: engine_t do
    free_slot(engine[e]);
  end;
  free_slot(group);
  clear_result();
  clear_message(acq_result);
  abort_pending := false;
end;

-- Hand-off search

rule "hand-off asks for a dwell"
  search.state = PLAN & search.generation = generation
==>
begin
  search.state := ASK;
end;

-- The controller withdraws a dwell while every entry is booked
rule "hand-off puts its search aside"
  search.state = ASK
  & !kind_in_pipe(s1, HANDOFF_ISSUE) & !kind_in_pipe(s2, HANDOFF_ISSUE) & !kind_in_pipe(s3, HANDOFF_ISSUE)
  & forall e: engine_t do job_table[e].busy end
==>
begin
  search.state := PLAN;
end;

ruleset confirmed: boolean do
  rule "hand-off ends its search"
    search.state = PLAN & search.generation = generation
  ==>
  begin
    finish_search(confirmed);
  end;
end;

rule "hand-off sees a new generation"
  search.state != FREE & search.state != FINISH & search.generation != generation
==>
begin
  finish_search(false);
end;

-- Loop processor

rule "loop processor takes result"
  loop.state = IDLE & queue_count > 0
==>
var t: track_t;
begin
  t := queue[0].track;
  if !track_table[t].active then
    error "queued result for a retired track";
  end;
  assert context_table[t] = queue[0].value "dwell ran on a stale context";
  loop.state := BUSY;
  loop.job := queue[0];
  loop.base := context_table[t];
  for i := 0 to TRACKS-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[TRACKS-1];
  queue_count := queue_count - 1;
end;

rule "loop processor finishes update"
  loop.state = BUSY
==>
var t: track_t;
begin
  t := loop.job.track;
  assert track_table[t].active "update for a retired track";
  assert context_table[t] = loop.base "context changed under the loop processor";
  context_table[t] := 1 - loop.base;
  loop.state := DONE;
end;

-- ctl reset

rule "ctl reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  generation := generation + 1;
  for t: track_t do
    retire_entry(t);
    sweep[t] := false;
  end;
  for e: engine_t do
    free_booking(job_table[e]);
  end;
  free_booking(group_table);
  clear_command();
  for i := 0 to TRACKS-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  clear_search();
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_request();
  clear_message(acq_request);
  clear_loop();
  pool_reset_seen := false;
  abort_pending := true;
end;

-- Properties

-- A job lost in a pool reset still owns its context until the sweep reaches it.
invariant "one owner per track"
  forall t: track_t do
    track_table[t].active
    ? (track_table[t].owner = STORE & job_items(t) = 0 & loop_items(t) = 0)
      | (track_table[t].owner = JOB & loop_items(t) = 0
         & (job_items(t) = 1 | (reclaim_pending(t) & job_items(t) = 0)))
      | (track_table[t].owner = LOOP & job_items(t) = 0 & loop_items(t) = 1)
    : job_items(t) = 0 & loop_items(t) = 0
  end;

invariant "one job per engine"
  (forall e: engine_t do
     engine[e].busy -> !(request.valid & request.engine = e)
   end)
  & (group.busy -> !acq_request.valid);

-- A hand-off dwell of the current generation has its search waiting for it,
-- and every job-table entry it books is freed by that search alone.
invariant "hand-off dwells belong to their search"
  (forall e: engine_t do
     (job_table[e].busy & job_table[e].handoff
      -> ((search.state = FLIGHT | search.state = ENDED)
          & search.track = job_table[e].track & search.engine = e))
     & (engine[e].busy & current_handoff(engine[e].job)
        -> dwell_of_search(engine[e].job))
   end)
  & (request.valid & current_handoff(request.job) -> dwell_of_search(request.job))
  & (result.valid & current_handoff(result.job) -> dwell_of_search(result.job))
  & ((search.state = FLIGHT | search.state = ENDED) & search.generation = generation
     & !pool_reset_seen
     -> job_table[search.engine].busy & job_table[search.engine].handoff
        & job_table[search.engine].track = search.track);

liveness "every track reaches the loop processor again"
  forall t: track_t do !track_table[t].active | track_table[t].owner = LOOP end;

-- Every queued command retires and every search ends on the way to this
liveness "the scheduler can drain"
  !command.valid & search.state = FREE & loop.state = IDLE & queue_count = 0
  & forall t: track_t do !track_table[t].active | track_table[t].owner = STORE end;
