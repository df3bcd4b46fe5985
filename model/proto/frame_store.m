-- Frame-store slot protocol

-- SEED 0 is the design. SEED 1 to 14 each plant one known bug, so that the
-- checks can be seen to fail. check.sh rewrites this line for those runs.
const
  SEED: 0;

  -- 0 keeps the host out of continuous mode, which holds nearly all of the
  -- states. check.sh uses it for planted bugs of the clip modes that only a
  -- liveness property catches, since those runs explore every state.
  CONTINUOUS_MODE: 1;

  CLIP: 3;
  RING: 3;
  SLOTS: 6;
  LAST_ATTEMPT: 3;
  MAX_COUNT: 2;

type
  slot_t: 0..SLOTS-1;
  clip_t: 0..CLIP-1;
  fill_t: 0..CLIP;
  ring_t: 0..RING-1;
  age_t: 0..RING;
  attempt_t: 0..LAST_ATTEMPT;
  count_t: 0..MAX_COUNT;
  after_t: 0..2;
  phase_t: 0..2;
  mode_t: enum { M_IDLE, M_CONTINUOUS, M_RECORD, M_REPLAY };

  writer_msg_t: enum { W_NONE, W_START, W_DONE, W_ABORT };
  reader_msg_t: enum { R_NONE, R_DONE, R_ABORT };
  writer_state_t: enum { W_IDLE, W_WAIT, W_WRITING, W_SKIPPING };
  reader_state_t: enum { R_IDLE, R_REQUEST, R_READING };
  readback_state_t: enum { B_IDLE, B_ASKING, B_READING };
  data_t: enum { D_EMPTY, D_PARTIAL, D_WHOLE };

  decision_t: record
    valid: boolean;
    accept: boolean;
    slot: slot_t;
    attempt: attempt_t;
  end;

  grant_t: record
    valid: boolean;
    slot: slot_t;
    attempt: attempt_t;
  end;

var
  -- host and register bundle
  mode_in: mode_t;
  replay_count: count_t;

  -- channels
  writer_msg: writer_msg_t;
  decision: decision_t;
  rd_req: boolean;
  reader_msg: reader_msg_t;
  grant: grant_t;

  -- writer and reader
  writer_state: writer_state_t;
  writer_slot: slot_t;
  writer_attempt: attempt_t;
  reader_state: reader_state_t;
  reader_slot: slot_t;

  -- read-back client, the host command and the read-back reader together
  readback_state: readback_state_t;
  readback_slot: clip_t;
  readback_attempt: attempt_t;

  -- slot manager
  mode_q: mode_t;
  attempt: attempt_t;
  recorded: fill_t;
  replay_slot: clip_t;
  passes: count_t;
  phase: phase_t;
  newest: ring_t;
  newest_valid: boolean;
  newest_fresh: boolean;
  wr_busy: boolean;
  wr_slot: slot_t;
  wr_attempt: attempt_t;
  wr_stale: boolean;
  rd_busy: boolean;
  rd_slot: slot_t;
  rd_stale: boolean;
  rb_busy: boolean;
  rb_slot: clip_t;
  entry_waiting: boolean;

  -- slot manager, chain of granted frames
  chain_open: boolean;
  ring_linked: boolean;
  newest_clean: boolean;
  newest_linked: boolean;

  -- ghost state for the checks
  data: array [slot_t] of data_t;
  data_attempt: array [clip_t] of attempt_t;
  chained: array [clip_t] of boolean;
  last_clip: clip_t;
  gap: boolean;
  blocked: attempt_t;
  retired: attempt_t;
  age: array [ring_t] of age_t;
  newer: array [ring_t] of boolean;
  prev_valid: boolean;
  prev_slot: clip_t;
  prev_attempt: attempt_t;
  prev_aborted: boolean;
  ring_after: after_t;
  ring_cut: boolean;
  cut_before_newest: boolean;
  quiet: boolean;

-- helpers

function clip_mode(m: mode_t): boolean;
begin
  return m = M_RECORD | m = M_REPLAY;
end;

function replay_done(): boolean;
begin
  return replay_count != 0 & passes >= replay_count;
end;

function clip_complete(): boolean;
begin
  return recorded = CLIP;
end;

function is_clip(s: slot_t): boolean;
begin
  return s < CLIP;
end;

-- The read-back asks for the first and the last clip slot only, the one
-- that a new attempt writes first and the one that it writes last.
function readback_target(k: clip_t): boolean;
begin
  return k = 0 | k = CLIP - 1;
end;

-- A grant continues the chain only when the last grant of this mode and
-- attempt was read whole and the granted frame was stored next after it,
-- with no cut between the two stores.
function next_ring_frame(r: ring_t): boolean;
begin
  if !prev_valid then return false; end;
  return ring_after = age[r] + 1;
end;

function next_clip_frame(k: clip_t): boolean;
begin
  if !prev_valid then return false; end;
  if prev_aborted | prev_attempt != attempt then return false; end;
  return k = prev_slot + 1 & chained[k];
end;

-- The ghost history is dropped whenever the manager itself drops the slots
-- it covers. Nothing is lost by this, because a later grant of such a slot
-- then fails the data checks, and it keeps the state count down.
procedure forget_replay();
begin
  prev_valid := false;
  undefine prev_slot;
  undefine prev_attempt;
  undefine prev_aborted;
  undefine ring_after;
end;

-- A ring frame can follow the last one granted only if no cut came between
-- their stores, so the ghost forgets the grant once no such frame can come:
-- after a cut with no ring frame finished since the granted one, a third ring
-- frame finished after it, or an aborted read.
procedure cut_ring();
begin
  if mode_q = M_CONTINUOUS then
    ring_cut := true;
    if prev_valid then
      if ring_after = 0 then forget_replay(); end;
    end;
  end;
end;

procedure forget_clip();
begin
  for k: clip_t do
    if !(wr_busy & wr_slot = k) then
      data[k] := D_EMPTY;
    end;
    undefine data_attempt[k];
    chained[k] := false;
  end;
  undefine last_clip;
  gap := true;
end;

procedure forget_ring();
begin
  for r: ring_t do
    if !(wr_busy & wr_slot = CLIP + r) then
      data[CLIP + r] := D_EMPTY;
      age[r] := RING;
      newer[r] := false;
    end;
  end;
end;

-- Mark the read in progress as stale and rewind the replay.
procedure restart_replay();
begin
  if rd_busy then rd_stale := true; end;
  chain_open := false;
  if mode_q = M_RECORD | mode_q = M_REPLAY then
    replay_slot := 0;
    passes := 0;
  else
    undefine replay_slot;
    undefine passes;
  end;
  forget_replay();
end;

-- Renumber every attempt held anywhere one step back, so that the current
-- attempt keeps number 1. Attempts are only compared for equality and wrap
-- over 1 to 3, so this is the same protocol with a third of the states.
function earlier(a: attempt_t): attempt_t;
begin
  if a = 0 then return 0; end;
  if a = 1 then return LAST_ATTEMPT; end;
  return a - 1;
end;

procedure renumber_attempts();
begin
  if !isundefined(decision.attempt) then decision.attempt := earlier(decision.attempt); end;
  if !isundefined(grant.attempt) then grant.attempt := earlier(grant.attempt); end;
  if !isundefined(writer_attempt) then writer_attempt := earlier(writer_attempt); end;
  if !isundefined(readback_attempt) then readback_attempt := earlier(readback_attempt); end;
  if !isundefined(wr_attempt) then wr_attempt := earlier(wr_attempt); end;
  if !isundefined(prev_attempt) then prev_attempt := earlier(prev_attempt); end;
  for k: clip_t do
    if !isundefined(data_attempt[k]) then data_attempt[k] := earlier(data_attempt[k]); end;
  end;
  blocked := earlier(blocked);
  retired := earlier(retired);
end;

-- Attempt numbers wrap, so the ghost forgets a blocked attempt once its
-- number is handed out again.
procedure new_attempt();
begin
  if wr_busy then wr_stale := true; end;
  if attempt = 0 then
    attempt := 1;
  else
    renumber_attempts();
  end;
  assert attempt != retired "attempt in use before an SDRAM-domain reset started again";
  retired := 0;
  recorded := 0;
  if attempt = blocked then blocked := 0; end;
  forget_clip();
end;

procedure restart_recording();
begin
  new_attempt();
  restart_replay();
end;

-- The attempt survives the reset, and only power-up clears it.
procedure reset_manager();
begin
  mode_q := M_IDLE;
  if SEED = 6 then attempt := 0; end;
  recorded := 0;
  undefine replay_slot;
  undefine passes;
  undefine phase;
  undefine newest;
  newest_valid := false;
  newest_fresh := false;
  wr_busy := false;
  undefine wr_slot;
  undefine wr_attempt;
  undefine wr_stale;
  rd_busy := false;
  undefine rd_slot;
  undefine rd_stale;
  if SEED != 13 then
    rb_busy := false;
    undefine rb_slot;
  end;
  entry_waiting := false;
  chain_open := false;
  undefine ring_linked;
  undefine newest_clean;
  undefine newest_linked;
end;

procedure reset_agents();
begin
  writer_msg := W_NONE;
  decision.valid := false;
  decision.accept := false;
  undefine decision.slot;
  undefine decision.attempt;
  rd_req := false;
  reader_msg := R_NONE;
  grant.valid := false;
  undefine grant.slot;
  undefine grant.attempt;
  writer_state := W_IDLE;
  undefine writer_slot;
  undefine writer_attempt;
  reader_state := R_IDLE;
  undefine reader_slot;
  readback_state := B_IDLE;
  undefine readback_slot;
  undefine readback_attempt;
end;

-- The SDRAM keeps its contents, but nothing written before a reset may be
-- delivered, so the ghost data is marked empty.
procedure reset_ghost();
begin
  for s: slot_t do data[s] := D_EMPTY; end;
  for k: clip_t do undefine data_attempt[k]; chained[k] := false; end;
  for r: ring_t do age[r] := RING; newer[r] := false; end;
  undefine ring_cut;
  undefine cut_before_newest;
  undefine last_clip;
  gap := true;
  blocked := 0;
  forget_replay();
end;

-- A frame in progress when the mode changes is finished by its owner but
-- never published, the ring is emptied, and a clip is kept only if whole.
procedure apply_mode();
begin
  if wr_busy then wr_stale := true; end;
  if SEED = 11 then
    rb_busy := false;
    undefine rb_slot;
  end;
  entry_waiting := false;
  if mode_q = M_RECORD & !clip_complete() then
    recorded := 0;
    forget_clip();
  end;
  blocked := 0;
  mode_q := mode_in;
  restart_replay();
  newest_valid := false;
  newest_fresh := false;
  undefine newest;
  undefine newest_linked;
  undefine newest_clean;
  forget_ring();
  if mode_q = M_CONTINUOUS then
    phase := 0;
    ring_linked := false;
    ring_cut := false;
    undefine cut_before_newest;
  else
    undefine phase;
    undefine ring_linked;
    undefine ring_cut;
    undefine cut_before_newest;
  end;
  -- An entry into clip record during a read-back empties the clip at once,
  -- but its attempt starts only after the read-back has ended.
  if mode_q = M_RECORD then
    if rb_busy then
      recorded := 0;
      forget_clip();
      entry_waiting := true;
    else
      new_attempt();
    end;
  end;
end;

-- A read-back is granted only from a complete clip, which rules out clip
-- record with the recording not finished and an entry into clip record that
-- waits behind an earlier read-back. A refusal leaves the manager as it was.
procedure decide_readback(beyond: boolean);
var grant: boolean;
begin
  assert !rb_busy "read-back asked while one is held";
  grant := !beyond
           & (clip_complete()
              | (SEED = 10 & mode_q = M_RECORD & readback_slot < recorded));
  if grant then
    assert forall j: clip_t do
        data[j] = D_WHOLE & data_attempt[j] = attempt & chained[j]
      end
      "read-back granted outside a complete clip";
    rb_busy := true;
    rb_slot := readback_slot;
    readback_state := B_READING;
    readback_attempt := attempt;
  elsif !quiet | mode_q != M_RECORD then
    readback_state := B_IDLE;
    undefine readback_slot;
  end;
end;

startstate "power up"
begin
  mode_in := M_IDLE;
  undefine replay_count;
  attempt := 0;
  retired := 0;
  rb_busy := false;
  undefine rb_slot;
  reset_agents();
  reset_manager();
  reset_ghost();
  quiet := false;
end;

-- host

-- Only the clip modes read the replay count, so it is undefined in the other
-- modes and chosen with each entry into a clip mode. That is the same as a
-- count written at any time, with a third of the states in continuous mode.
ruleset m: mode_t; c: count_t do
  rule "host writes MODE"
    !quiet & mode_in != m & mode_q = mode_in
    & (m != M_CONTINUOUS | CONTINUOUS_MODE = 1)
    & (clip_mode(m) | c = 0)
  ==>
  begin
    mode_in := m;
    if clip_mode(m) then replay_count := c; else undefine replay_count; end;
    apply_mode();
  end;
end;

ruleset c: count_t do
  rule "host writes replay count"
    !quiet & clip_mode(mode_in) & replay_count != c
  ==>
  begin
    replay_count := c;
  end;
end;

-- From here on no host write, abort or reset happens, so the liveness
-- properties below ask whether work still gets done.
rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- The attempt in use is retired until the next one starts, which must have
-- another number. Until then retired equals attempt, so it adds one bit of state.
rule "SDRAM-domain reset"
  !quiet
==>
begin
  retired := attempt;
  reset_agents();
  reset_manager();
  reset_ghost();
end;

-- writer

rule "writer sees a frame start"
  writer_state = W_IDLE & writer_msg = W_NONE
==>
begin
  writer_msg := W_START;
  writer_state := W_WAIT;
end;

rule "writer takes decision"
  decision.valid
==>
var s: slot_t;
begin
  assert writer_state = W_WAIT "decision the writer did not ask for";
  if decision.accept then
    s := decision.slot;
    data[s] := D_PARTIAL;
    if is_clip(s) then
      assert decision.attempt != blocked "aborted attempt continued";
      if blocked != 0 then
        assert s = 0 "new attempt not started at slot 0";
        blocked := 0;
      end;
      chained[s] := s = 0 | (!gap & !isundefined(last_clip) & last_clip = s - 1);
      if s < CLIP - 1 then chained[s + 1] := false; end;
      undefine data_attempt[s];
      last_clip := s;
      gap := false;
    else
      age[s - CLIP] := RING;
      newer[s - CLIP] := false;
      gap := true;
    end;
    writer_state := W_WRITING;
    writer_slot := s;
    writer_attempt := decision.attempt;
  else
    gap := true;
    writer_state := W_SKIPPING;
  end;
  decision.valid := false;
  decision.accept := false;
  undefine decision.slot;
  undefine decision.attempt;
end;

rule "writer finishes frame"
  writer_state = W_WRITING & writer_msg = W_NONE
==>
var s: slot_t;
begin
  s := writer_slot;
  data[s] := D_WHOLE;
  if is_clip(s) then
    data_attempt[s] := writer_attempt;
  else
    for r: ring_t do
      if age[r] < RING then age[r] := age[r] + 1; end;
    end;
    age[s - CLIP] := 0;
    newer[s - CLIP] := true;
    if mode_q = M_CONTINUOUS then
      cut_before_newest := ring_cut;
      ring_cut := false;
      if prev_valid then
        if ring_after = 2 then forget_replay(); else ring_after := ring_after + 1; end;
      end;
    end;
  end;
  writer_msg := W_DONE;
  writer_state := W_IDLE;
  undefine writer_slot;
  undefine writer_attempt;
end;

rule "writer aborts frame"
  !quiet & writer_state = W_WRITING & writer_msg = W_NONE
==>
begin
  cut_ring();
  writer_msg := W_ABORT;
  writer_state := W_IDLE;
  undefine writer_slot;
  undefine writer_attempt;
end;

rule "skipped frame ends"
  writer_state = W_SKIPPING
==>
begin
  writer_state := W_IDLE;
end;

-- A capture abort or capture FIFO reset outside a stored frame (a skipped
-- frame cut short, or video lost in vertical blanking) is still reported,
-- because it breaks the run of consecutive frames.
rule "writer reports lost frame"
  !quiet & (writer_state = W_IDLE | writer_state = W_SKIPPING) & writer_msg = W_NONE
==>
begin
  gap := true;
  cut_ring();
  writer_msg := W_ABORT;
  writer_state := W_IDLE;
end;

-- reader

rule "reader raises request"
  reader_state = R_IDLE
==>
begin
  rd_req := true;
  reader_state := R_REQUEST;
end;

rule "reader drops request"
  !quiet & reader_state = R_REQUEST
==>
begin
  rd_req := false;
  reader_state := R_IDLE;
end;

rule "reader takes grant"
  grant.valid
==>
begin
  assert reader_state != R_READING "grant while reading";
  rd_req := false;
  reader_state := R_READING;
  reader_slot := grant.slot;
  grant.valid := false;
  undefine grant.slot;
  undefine grant.attempt;
end;

rule "reader finishes frame"
  reader_state = R_READING & reader_msg = R_NONE
==>
begin
  if is_clip(reader_slot) & prev_valid then prev_aborted := false; end;
  reader_msg := R_DONE;
  reader_state := R_IDLE;
  undefine reader_slot;
end;

rule "reader aborts frame"
  !quiet & reader_state = R_READING & reader_msg = R_NONE
==>
begin
  if prev_valid then
    if is_clip(reader_slot) then prev_aborted := true; else forget_replay(); end;
  end;
  reader_msg := R_ABORT;
  reader_state := R_IDLE;
  undefine reader_slot;
end;

-- read-back client

-- A read-back is asked for by the host and decided by the manager. Outside
-- the quiet window the two are one step, because a request that waits for
-- its decision changes nothing else. In the quiet window in clip record, a
-- host that was reading back keeps asking for the same slot, again at once
-- after every refusal and every end, which is the worst case for a
-- recording that waits behind it. In the other modes it stops after its
-- read, to keep the state count down.
ruleset k: clip_t do
  rule "host asks to read back a clip slot"
    !quiet & readback_state = B_IDLE & readback_target(k)
  ==>
  begin
    readback_state := B_ASKING;
    readback_slot := k;
    decide_readback(false);
  end;
end;

-- The slot or the range beyond the clip is one flag here, since both are
-- refused alike and only after the checks of the clip.
rule "host asks to read back beyond the clip"
  !quiet & readback_state = B_IDLE
==>
begin
  readback_state := B_ASKING;
  readback_slot := 0;
  decide_readback(true);
end;

rule "manager decides pending read-back"
  readback_state = B_ASKING
==>
begin
  decide_readback(false);
end;

-- The end is a whole read (rb_done) or a cut by the read-back FIFO's reset
-- exchange after a USB link reset (rb_abort). The manager treats both alike
-- and takes them in the cycle they arrive.
rule "read-back ends"
  readback_state = B_READING
==>
begin
  rb_busy := false;
  undefine rb_slot;
  undefine readback_attempt;
  if quiet & mode_q = M_RECORD then
    readback_state := B_ASKING;
  else
    readback_state := B_IDLE;
    undefine readback_slot;
  end;
end;

-- slot manager

-- The RTL applies a new MODE value one cycle after it arrives. Nothing else
-- acts on the mode in between, so a host write and its application are one
-- step here. After an SDRAM-domain reset the manager starts idle and picks
-- the host's mode up again on its own.
rule "manager applies mode"
  mode_q != mode_in
==>
begin
  apply_mode();
end;

-- The RTL starts the attempt of a waiting entry in the cycle after the
-- read-back ends, and takes no frame start in that cycle.
rule "manager starts waiting attempt"
  entry_waiting & !rb_busy
==>
begin
  entry_waiting := false;
  new_attempt();
end;

rule "manager takes writer start"
  writer_msg = W_START
==>
var found: boolean; pick: ring_t;
begin
  assert !wr_busy "start while the writer holds a slot";
  assert !decision.valid "start with a decision pending";
  decision.valid := true;
  decision.accept := false;

  if mode_q = M_CONTINUOUS then
    if phase = 0 then
      found := false;
      for r: ring_t do
        if !found
           & !(SEED != 3 & rd_busy & rd_slot = CLIP + r)
           & !(newest_valid & newest = r) then
          found := true;
          pick := r;
        end;
      end;
      assert found "no free ring slot";
      decision.accept := true;
      decision.slot := CLIP + pick;
      decision.attempt := 0;
      phase := 1;
    else
      phase := (phase + 1) % 3;
    end;
  elsif mode_q = M_RECORD & recorded < CLIP then
    -- A new attempt waits for the reader to let go of any clip slot,
    -- because the writer will pass over every slot before the reader does.
    -- An entry into clip record during a read-back also waits.
    if !(SEED != 1 & recorded = 0 & rd_busy & is_clip(rd_slot))
       & !(SEED = 4 & recorded = 0 & rd_req)
       & !(SEED != 12 & entry_waiting)
       & !(SEED = 14 & readback_state = B_ASKING) then
      decision.accept := true;
      decision.slot := recorded;
      decision.attempt := attempt;
    end;
  end;

  if decision.accept then
    wr_busy := true;
    wr_slot := decision.slot;
    wr_attempt := decision.attempt;
    wr_stale := false;
  end;
  writer_msg := W_NONE;
end;

rule "manager takes writer done"
  writer_msg = W_DONE
==>
begin
  assert wr_busy "done without a slot";
  if is_clip(wr_slot) then
    if !wr_stale then
      assert wr_slot = recorded "clip slot out of order";
      recorded := recorded + 1;
    end;
  elsif !wr_stale then
    newest := wr_slot - CLIP;
    newest_valid := true;
    newest_fresh := true;
    newest_linked := ring_linked;
    newest_clean := true;
    undefine cut_before_newest;
    if SEED != 7 then ring_linked := false; end;
  end;
  wr_busy := false;
  undefine wr_slot;
  undefine wr_attempt;
  undefine wr_stale;
  writer_msg := W_NONE;
end;

rule "manager takes writer abort"
  writer_msg = W_ABORT
==>
begin
  if mode_q = M_CONTINUOUS then
    phase := 0;
    if SEED != 8 then
      ring_linked := false;
      if newest_fresh then newest_clean := false; end;
    end;
  end;
  if wr_busy then
    -- A grant already on its way may still name the aborted attempt, so
    -- the ghost blocks it only from here on.
    if is_clip(wr_slot) & !wr_stale then
      blocked := wr_attempt;
      restart_recording();
    end;
    wr_busy := false;
    undefine wr_slot;
    undefine wr_attempt;
    undefine wr_stale;
  elsif SEED != 2 & mode_q = M_RECORD & recorded > 0 & recorded < CLIP then
    restart_recording();
  end;
  writer_msg := W_NONE;
end;

rule "manager takes reader done"
  reader_msg = R_DONE
==>
begin
  assert rd_busy "reader done without a slot";
  if is_clip(rd_slot)
     & (!rd_stale | (SEED = 5 & (mode_q = M_RECORD | mode_q = M_REPLAY))) then
    if replay_slot = CLIP - 1 then
      replay_slot := 0;
      if passes < MAX_COUNT then passes := passes + 1; end;
    else
      replay_slot := replay_slot + 1;
    end;
  end;
  rd_busy := false;
  undefine rd_slot;
  undefine rd_stale;
  reader_msg := R_NONE;
end;

rule "manager takes reader abort"
  reader_msg = R_ABORT
==>
begin
  assert rd_busy "reader abort without a slot";
  chain_open := false;
  rd_busy := false;
  undefine rd_slot;
  undefine rd_stale;
  reader_msg := R_NONE;
end;

rule "manager grants ring slot"
  rd_req & !rd_busy & mode_q = M_CONTINUOUS & newest_valid & newest_fresh
==>
var s: slot_t; restart: boolean;
begin
  assert !grant.valid "grant pending while idle";
  s := CLIP + newest;
  restart := !(chain_open & newest_linked);
  if !restart then
    assert next_ring_frame(newest)
      "grant without restart not the next stored frame after the last one granted";
  end;
  chain_open := true;
  ring_linked := newest_clean | SEED = 9;
  undefine newest_clean;
  undefine newest_linked;
  prev_valid := true;
  undefine prev_slot;
  prev_attempt := 0;
  undefine prev_aborted;
  ring_after := age[newest];
  if age[newest] = 0 then
    if ring_cut then forget_replay(); end;
  elsif cut_before_newest then
    forget_replay();
  end;
  assert data[s] = D_WHOLE "ring slot not whole";
  assert age[newest] = 0 | (writer_msg = W_DONE & age[newest] = 1)
    "ring grant not the newest frame";
  assert newer[newest] "ring frame delivered out of order";
  for r: ring_t do
    newer[r] := newer[r] & age[r] < age[newest];
  end;
  newest_fresh := false;
  rd_busy := true;
  rd_slot := s;
  rd_stale := false;
  grant.valid := true;
  grant.slot := s;
  grant.attempt := 0;
end;

rule "manager grants clip slot"
  rd_req & !rd_busy
  & ((mode_q = M_RECORD & replay_slot < recorded)
     | (mode_q = M_REPLAY & clip_complete()))
  & !replay_done()
==>
var k: clip_t; restart: boolean;
begin
  assert !grant.valid "grant pending while idle";
  k := replay_slot;
  restart := !(chain_open & k != 0);
  if !restart then
    assert next_clip_frame(k)
      "grant without restart not the next stored frame after the last one granted";
  end;
  chain_open := true;
  assert data[k] = D_WHOLE "clip slot not whole";
  assert data_attempt[k] = attempt "clip slot from another attempt";
  assert attempt != blocked "replay of an aborted attempt";
  if !prev_valid | prev_attempt != attempt then
    assert k = 0 "replay not restarted at slot 0";
  elsif prev_aborted then
    assert k = prev_slot "aborted replay frame not retried";
  else
    assert k = (prev_slot + 1) % CLIP "replay out of order";
  end;
  prev_valid := true;
  prev_slot := k;
  prev_attempt := attempt;
  undefine prev_aborted;
  rd_busy := true;
  rd_slot := k;
  rd_stale := false;
  grant.valid := true;
  grant.slot := k;
  grant.attempt := attempt;
end;

-- properties

invariant "never read while written"
  forall s: slot_t do
    !(((writer_state = W_WRITING & writer_slot = s)
       | (decision.valid & decision.accept & decision.slot = s))
      & ((reader_state = R_READING & reader_slot = s)
         | (grant.valid & grant.slot = s)
         | (readback_state = B_READING & readback_slot = s)))
  end;

invariant "clip complete only after consecutive whole frames"
  clip_complete() ->
    forall k: clip_t do
      data[k] = D_WHOLE & data_attempt[k] = attempt & chained[k]
    end;

invariant "read-back holds its slot until it ends"
  readback_state = B_READING -> (rb_busy & rb_slot = readback_slot);

invariant "no attempt starts during a read-back"
  readback_state = B_READING -> attempt = readback_attempt;

-- The RTL grants in record mode on replay_slot != recorded, which needs this.
invariant "replay never passes the recording"
  mode_q = M_RECORD -> replay_slot <= recorded;

liveness "reader keeps delivering"
  !quiet | grant.valid | mode_q = M_IDLE
  | (mode_q = M_REPLAY & !clip_complete()) | (mode_q != M_CONTINUOUS & replay_done());

liveness "recording completes"
  !quiet | mode_q != M_RECORD | clip_complete();

liveness "read-back ends"
  readback_state != B_READING;
