-- Held frames in continuous mode

-- The model covers continuous mode and the memory test mode, and leaves out:
--   clip record and clip replay, clip slots, clip grants and the clip
--   read-back, since a mode change to one of them acts on the hold as a change
--   to idle does,
--   the memory test engine and its waits, which the memory test model checks,
--   the frame rate phase, so every frame start in continuous mode is stored,
--   frames lost between frames, the restart flag and the chain, which the
--   frame-store model checks and which a hold never changes,
--   hold number 3, since levels 0 to 2 give two numbers and the way back to 0,
--   frame numbers, HOLD_STATUS, HOLD_INFO and the scoring of a marked frame,
--   timing and the fixed order of events in one cycle, since every event is
--   a step of its own and the steps come in any order,
--   the read-back's range, chunks and the refusal of a range beyond the slot,
--   a metastable step flop of the served number, since the reset then leaves
--   the old or the new number, which a reset before or after the serve gives.

-- SEED 0 is the design, and SEED 1 to 14 each plant one bug so that the checks
-- can be seen to fail. check.sh rewrites this line for those runs.
const
  SEED: 0;

  SLOTS: 4;
  SPARE_AT_RESET: 3;
  TOP_LEVEL: 2;

type
  slot_t: 0..SLOTS-1;
  level_t: 0..TOP_LEVEL;
  age_t: 0..2;
  mode_t: enum { M_OTHER, M_CONTINUOUS, M_MEMTEST };

  writer_msg_t: enum { W_NONE, W_START, W_DONE, W_ABORT };
  reader_msg_t: enum { R_NONE, R_DONE, R_ABORT };
  writer_state_t: enum { W_IDLE, W_WAIT, W_WRITING };
  reader_state_t: enum { R_IDLE, R_REQUEST, R_READING };
  readback_state_t: enum { B_IDLE, B_READING };
  data_t: enum { D_EMPTY, D_PARTIAL, D_WHOLE };

  decision_t: record
    valid: boolean;
    accept: boolean;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- host, HOLD_REQUEST and MODE
  mode_in: mode_t;
  level: level_t;

  -- channels
  writer_msg: writer_msg_t;
  decision: decision_t;
  rd_req: boolean;
  reader_msg: reader_msg_t;
  grant: grant_t;

  -- writer, block reader and read-back reader
  writer_state: writer_state_t;
  writer_slot: slot_t;
  reader_state: reader_state_t;
  reader_slot: slot_t;
  readback_state: readback_state_t;
  readback_slot: slot_t;

  -- slot manager, SDRAM-domain reset
  mode_q: mode_t;
  level_valid: boolean;
  newest: slot_t;
  newest_valid: boolean;
  newest_fresh: boolean;
  wr_busy: boolean;
  wr_slot: slot_t;
  wr_stale: boolean;
  rd_busy: boolean;
  rd_slot: slot_t;
  armed: boolean;
  in_flight: boolean;
  flight_number: level_t;
  held: boolean;
  held_number: level_t;
  out: slot_t;
  hold_readback: boolean;
  drop_waiting: boolean;
  mark_dropped: boolean;

  -- slot manager, board reset only
  served: level_t;

  -- ghost state for the checks
  data: array [slot_t] of data_t;
  age: array [slot_t] of age_t;
  newer: array [slot_t] of boolean;
  kept: array [slot_t] of boolean;
  named: boolean;
  dropped: boolean;
  quiet: boolean;

-- helpers

-- Ages count the ring frames finished since, and 2 stands for older or none.
procedure forget_slot(s: slot_t);
begin
  data[s] := D_EMPTY;
  age[s] := 2;
  newer[s] := false;
end;

procedure reset_agents();
begin
  writer_msg := W_NONE;
  decision.valid := false;
  decision.accept := false;
  undefine decision.slot;
  rd_req := false;
  reader_msg := R_NONE;
  grant.valid := false;
  undefine grant.slot;
  writer_state := W_IDLE;
  undefine writer_slot;
  reader_state := R_IDLE;
  undefine reader_slot;
  readback_state := B_IDLE;
  undefine readback_slot;
end;

-- The bundle's copy of the level is invalid until its next delivery.
procedure reset_manager();
begin
  mode_q := M_OTHER;
  level_valid := false;
  undefine newest;
  newest_valid := false;
  newest_fresh := false;
  wr_busy := false;
  undefine wr_slot;
  undefine wr_stale;
  rd_busy := false;
  undefine rd_slot;
  armed := false;
  in_flight := false;
  undefine flight_number;
  held := false;
  undefine held_number;
  out := SPARE_AT_RESET;
  hold_readback := false;
  drop_waiting := false;
  mark_dropped := false;
  if SEED = 2 then served := 0; end;
end;

-- Nothing stored before the reset may be delivered, so every slot is marked
-- empty. The ghost of the number named stays, since it follows the host.
procedure reset_ghost();
begin
  for s: slot_t do
    forget_slot(s);
    kept[s] := false;
  end;
  dropped := true;
end;

-- Release the held frame, its slot becoming the spare.
procedure release_held();
begin
  kept[out] := false;
  forget_slot(out);
  held := false;
  undefine held_number;
  drop_waiting := false;
end;

-- A frame in progress is finished but never published, and the ring is
-- emptied. The held frame, armed and a marked grant in flight stay, except
-- that an entry into the memory test drops the held frame once no read-back
-- of it runs and releases a marked grant in flight at its end. The ghost
-- then counts the number of that grant as named, if it is still the level,
-- and the hold as dropped.
procedure apply_mode();
begin
  if wr_busy then wr_stale := true; end;
  if mode_in = M_MEMTEST & mode_q != M_MEMTEST then
    if in_flight then
      mark_dropped := true;
      if flight_number = level then named := true; end;
      dropped := true;
    end;
    if held then
      dropped := true;
      if hold_readback & SEED != 13 then drop_waiting := true; else release_held(); end;
    end;
  end;
  mode_q := mode_in;
  undefine newest;
  newest_valid := false;
  newest_fresh := false;
  for s: slot_t do
    if !kept[s] & !(wr_busy & wr_slot = s) & !(rd_busy & rd_slot = s) then
      forget_slot(s);
    end;
  end;
end;

-- Release any held frame, its slot becoming the spare, and arm the level.
procedure serve();
begin
  if held then
    release_held();
    if SEED = 4 then out := SPARE_AT_RESET; end;
  end;
  served := level;
  armed := level != 0;
  dropped := false;
end;

-- The slot of the marked grant leaves the ring and the spare joins it.
procedure hold_slot(s: slot_t);
begin
  assert flight_number = level "frame held under a number other than the level";
  assert !named "a number names one frame";
  assert data[s] = D_WHOLE "held slot not whole";
  named := true;
  kept[s] := true;
  held := true;
  held_number := flight_number;
  if SEED != 9 then out := s; end;
end;

startstate "power up"
begin
  mode_in := M_OTHER;
  level := 0;
  served := 0;
  reset_agents();
  reset_manager();
  for s: slot_t do
    forget_slot(s);
    kept[s] := false;
  end;
  named := false;
  dropped := false;
  quiet := false;
end;

-- host

ruleset m: mode_t do
  rule "host writes MODE"
    !quiet & mode_q = mode_in & mode_in != m
  ==>
  begin
    mode_in := m;
    apply_mode();
  end;
end;

-- A write that leaves the number clears the ghost's mark, because the host
-- may name another frame with it once it writes the number again.
ruleset v: level_t do
  rule "host writes HOLD_REQUEST"
    !quiet & level != v
  ==>
  begin
    level := v;
    named := false;
  end;
end;

-- From here on no host write, abort or reset happens, so the liveness
-- properties below ask whether a hold is still reached and frames delivered.
rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "SDRAM-domain reset"
  !quiet
==>
begin
  reset_agents();
  reset_manager();
  reset_ghost();
end;

rule "bundle delivers level"
  !level_valid
==>
begin
  level_valid := true;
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
begin
  assert writer_state = W_WAIT "decision the writer did not ask for";
  if decision.accept then
    forget_slot(decision.slot);
    data[decision.slot] := D_PARTIAL;
    writer_state := W_WRITING;
    writer_slot := decision.slot;
  else
    writer_state := W_IDLE;
  end;
  decision.valid := false;
  decision.accept := false;
  undefine decision.slot;
end;

rule "writer finishes frame"
  writer_state = W_WRITING & writer_msg = W_NONE
==>
begin
  data[writer_slot] := D_WHOLE;
  for s: slot_t do
    if age[s] < 2 then age[s] := age[s] + 1; end;
  end;
  age[writer_slot] := 0;
  newer[writer_slot] := true;
  writer_msg := W_DONE;
  writer_state := W_IDLE;
  undefine writer_slot;
end;

rule "writer aborts frame"
  !quiet & writer_state = W_WRITING & writer_msg = W_NONE
==>
begin
  writer_msg := W_ABORT;
  writer_state := W_IDLE;
  undefine writer_slot;
end;

-- block reader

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
end;

rule "reader finishes frame"
  reader_state = R_READING & reader_msg = R_NONE
==>
begin
  reader_msg := R_DONE;
  reader_state := R_IDLE;
  undefine reader_slot;
end;

rule "reader aborts frame"
  !quiet & reader_state = R_READING & reader_msg = R_NONE
==>
begin
  reader_msg := R_ABORT;
  reader_state := R_IDLE;
  undefine reader_slot;
end;

-- read-back of slots 20 to 23

-- The host may name any of the four slots, since it may act on an old
-- HOLD_STATUS. The request and its decision are one step, because a refusal
-- changes nothing. The end stands for rb_done and rb_abort alike.
ruleset k: slot_t do
  rule "host asks to read back slot 20 + k"
    !quiet & readback_state = B_IDLE
  ==>
  begin
    if (held & out = k) | (SEED = 6 & out = k) then
      assert kept[k] "read-back granted for a slot that is not held";
      hold_readback := true;
      readback_state := B_READING;
      readback_slot := k;
    end;
  end;
end;

rule "read-back ends"
  readback_state = B_READING
==>
begin
  hold_readback := false;
  if drop_waiting then release_held(); end;
  readback_state := B_IDLE;
  undefine readback_slot;
end;

-- slot manager

-- After an SDRAM-domain reset the manager starts idle and picks the host's
-- mode up again on its own.
rule "manager applies mode"
  mode_q != mode_in
==>
begin
  apply_mode();
end;

-- Pick the lowest ring slot that is neither read nor the newest frame.
rule "manager takes writer start"
  writer_msg = W_START
==>
var found: boolean; pick: slot_t;
begin
  assert !wr_busy "start while the writer holds a slot";
  assert !decision.valid "start with a decision pending";
  decision.valid := true;
  decision.accept := false;
  if mode_q = M_CONTINUOUS then
    found := false;
    for s: slot_t do
      if !found
         & (s != out | SEED = 7)
         & !(SEED = 11 & s = SPARE_AT_RESET)
         & !(rd_busy & rd_slot = s & SEED != 12)
         & !(newest_valid & newest = s) then
        found := true;
        pick := s;
      end;
    end;
    assert found "no free ring slot";
    assert pick != out "writer given the out slot";
    decision.accept := true;
    decision.slot := pick;
    wr_busy := true;
    wr_slot := pick;
    wr_stale := false;
  end;
  writer_msg := W_NONE;
end;

-- A stale frame is never published, so the ghost forgets it.
rule "manager takes writer done"
  writer_msg = W_DONE
==>
begin
  assert wr_busy "done without a slot";
  if wr_stale then
    forget_slot(wr_slot);
  else
    newest := wr_slot;
    newest_valid := true;
    newest_fresh := true;
  end;
  wr_busy := false;
  undefine wr_slot;
  undefine wr_stale;
  writer_msg := W_NONE;
end;

rule "manager takes writer abort"
  writer_msg = W_ABORT
==>
begin
  assert wr_busy "abort without a slot";
  wr_busy := false;
  undefine wr_slot;
  undefine wr_stale;
  writer_msg := W_NONE;
end;

-- The ring grant takes the newest fresh frame, marked if armed.
rule "manager grants ring slot"
  rd_req & !rd_busy & mode_q = M_CONTINUOUS & newest_valid & newest_fresh
  & !(SEED = 10 & held)
==>
begin
  assert !grant.valid "grant pending while idle";
  assert newest != out "ring grant of the out slot";
  assert data[newest] = D_WHOLE "ring slot not whole";
  assert age[newest] = 0 | (writer_msg = W_DONE & age[newest] = 1)
    "ring grant not the newest frame";
  assert newer[newest] "ring frame delivered out of order";
  for s: slot_t do
    newer[s] := newer[s] & age[s] < age[newest];
  end;
  if armed then
    armed := false;
    in_flight := true;
    flight_number := served;
  end;
  newest_fresh := false;
  rd_busy := true;
  rd_slot := newest;
  grant.valid := true;
  grant.slot := newest;
end;

-- The end of a marked grant is judged against the level seen at that moment.
-- A level that differs is served in the same step, because a serve a cycle
-- later would miss a level that has come back to the number served meanwhile.
rule "manager takes reader done"
  reader_msg = R_DONE
==>
begin
  assert rd_busy "reader done without a slot";
  if in_flight then
    assert level_valid "marked grant ends with the level invalid";
    if flight_number != level then
      if SEED != 8 then serve(); end;
    elsif !mark_dropped | SEED = 14 then
      hold_slot(rd_slot);
    end;
    in_flight := false;
    undefine flight_number;
    mark_dropped := false;
  end;
  rd_busy := false;
  undefine rd_slot;
  reader_msg := R_NONE;
end;

rule "manager takes reader abort"
  reader_msg = R_ABORT
==>
begin
  assert rd_busy "reader abort without a slot";
  if in_flight then
    assert level_valid "marked grant ends with the level invalid";
    if flight_number != level then
      if SEED != 8 then serve(); end;
    elsif SEED != 5 & !mark_dropped then
      armed := true;
    end;
    in_flight := false;
    undefine flight_number;
    mark_dropped := false;
  end;
  rd_busy := false;
  undefine rd_slot;
  reader_msg := R_NONE;
end;

-- A release waits for the end of a marked grant and of a read-back of the
-- held slot.
rule "manager serves level"
  level_valid & level != served
  & (!in_flight | SEED = 1)
  & !(held & hold_readback & SEED != 3)
==>
begin
  serve();
end;

-- properties

invariant "at most one slot held"
  forall s: slot_t do
    forall t: slot_t do
      (kept[s] & kept[t]) -> s = t
    end
  end;

-- The RTL keeps no number of its own for the held frame or the marked grant.
invariant "held and marked numbers are the number served"
  (held -> held_number = served) & (in_flight -> flight_number = served);

invariant "armed, in flight and held exclude one another"
  !(armed & in_flight) & !(armed & held) & !(in_flight & held);

invariant "held slot is the out slot"
  forall s: slot_t do
    kept[s] -> (held & out = s)
  end;

invariant "held slot never written"
  forall s: slot_t do
    kept[s] ->
      !((writer_state = W_WRITING & writer_slot = s)
        | (decision.valid & decision.accept & decision.slot = s))
  end;

invariant "held slot never granted to the block reader"
  forall s: slot_t do
    kept[s] ->
      !((reader_state = R_READING & reader_slot = s)
        | (grant.valid & grant.slot = s))
  end;

invariant "never read while written"
  forall s: slot_t do
    !(((writer_state = W_WRITING & writer_slot = s)
       | (decision.valid & decision.accept & decision.slot = s))
      & ((reader_state = R_READING & reader_slot = s)
         | (grant.valid & grant.slot = s)))
  end;

invariant "never read back while written"
  readback_state = B_READING ->
    !((writer_state = W_WRITING & writer_slot = readback_slot)
      | (decision.valid & decision.accept & decision.slot = readback_slot));

-- With the level left alone and frames flowing, the level is served and its
-- frame held, unless an SDRAM-domain reset dropped the number served.
liveness "hold request served"
  !quiet | mode_in != M_CONTINUOUS
  | (level_valid & served = level
     & (level = 0 | (held & held_number = level) | dropped));

liveness "reader keeps delivering"
  !quiet | mode_in != M_CONTINUOUS | grant.valid;
