-- Memory test mode entry and exit

-- SEED 0 is the design, and SEED 1 to 11 each plant one bug so that the checks
-- can be seen to fail. check.sh rewrites this line for those runs.
const
  SEED: 0;

type
  mode_t: enum { M_IDLE, M_CONTINUOUS, M_REPLAY, M_MEMTEST };
  level_t: 0..1;

  writer_msg_t: enum { W_NONE, W_START, W_DONE, W_ABORT };
  reader_msg_t: enum { R_NONE, R_DONE, R_ABORT };
  writer_state_t: enum { W_IDLE, W_WAIT, W_WRITING };
  reader_state_t: enum { R_IDLE, R_REQUEST, R_READING };
  readback_state_t: enum { B_IDLE, B_CLIP, B_HELD };

  decision_t: record
    valid: boolean;
    accept: boolean;
  end;

var
  -- host, MODE, HOLD_REQUEST and MEMTEST_CONTROL
  mode_in: mode_t;
  level: level_t;

  -- channels
  writer_msg: writer_msg_t;
  decision: decision_t;
  rd_req: boolean;
  reader_msg: reader_msg_t;
  granted: boolean;

  -- writer, block reader and read-back reader
  writer_state: writer_state_t;
  reader_state: reader_state_t;
  readback_state: readback_state_t;

  -- slot manager
  mode_q: mode_t;
  level_valid: boolean;
  clip_kept: boolean;
  newest_fresh: boolean;
  wr_busy: boolean;
  wr_stale: boolean;
  rd_busy: boolean;
  rb_busy: boolean;
  hold_readback: boolean;
  chain_open: boolean;
  armed: boolean;
  in_flight: boolean;
  held: boolean;
  drop_waiting: boolean;
  mark_dropped: boolean;

  -- slot manager, board reset only
  served: level_t;

  -- memory test engine in the speed bridge
  run_waiting: boolean;
  running: boolean;

  -- ghost state for the checks
  newest_tested: boolean;
  clip_tested: boolean;
  held_tested: boolean;
  reading_tested: boolean;
  rewound: boolean;
  lost: boolean;
  quiet: boolean;

-- helpers

-- The bridge takes the wait from STORE_STATUS and HOLD_STATUS. A marked
-- grant in flight always has the reader busy as well, so the last term only
-- mirrors the bridge.
function ready(): boolean;
begin
  if SEED = 1 then return mode_q = M_MEMTEST; end;
  return mode_q = M_MEMTEST
         & (!wr_busy | SEED = 10) & (!rd_busy | SEED = 11)
         & (!rb_busy | SEED = 6) & !hold_readback
         & !(SEED = 5 & armed) & !in_flight;
end;

procedure drop_held();
begin
  held := false;
  undefine held_tested;
  drop_waiting := false;
end;

-- Release any held frame and arm the level.
procedure serve();
begin
  if held then drop_held(); end;
  served := level;
  armed := level != 0;
  lost := false;
end;

procedure reset_agents();
begin
  writer_msg := W_NONE;
  decision.valid := false;
  decision.accept := false;
  rd_req := false;
  reader_msg := R_NONE;
  granted := false;
  writer_state := W_IDLE;
  reader_state := R_IDLE;
  undefine reading_tested;
  readback_state := B_IDLE;
end;

-- The clip, the ring and the hold are lost with the SDRAM contents. The number
-- served survives, so a number armed, in flight or held is lost with them.
procedure reset_manager();
begin
  if armed | in_flight | held then lost := true; end;
  mode_q := M_IDLE;
  level_valid := false;
  clip_kept := false;
  undefine clip_tested;
  newest_fresh := false;
  undefine newest_tested;
  wr_busy := false;
  undefine wr_stale;
  rd_busy := false;
  rb_busy := false;
  hold_readback := false;
  chain_open := false;
  rewound := true;
  armed := false;
  in_flight := false;
  drop_held();
  mark_dropped := false;
  run_waiting := false;
  running := false;
end;

-- Every mode change ends the ring and the chain, and a frame being written is
-- never published. Entry into the memory test also empties the clip, drops the
-- held frame once no read-back of it runs, and releases a marked grant in
-- flight at its end. Leaving the mode stops a run at once.
procedure apply_mode();
var entry: boolean; test_change: boolean;
begin
  entry := mode_in = M_MEMTEST & mode_q != M_MEMTEST;
  test_change := mode_in = M_MEMTEST | mode_q = M_MEMTEST;
  if wr_busy then wr_stale := true; end;
  if SEED != 7 | mode_q != M_MEMTEST then
    run_waiting := false;
    running := false;
  end;
  if SEED != 9 | !test_change then chain_open := false; end;
  rewound := true;
  if entry & !(SEED = 4 & mode_q = M_IDLE) then
    clip_kept := false;
    undefine clip_tested;
  end;
  mode_q := mode_in;
  newest_fresh := false;
  undefine newest_tested;
  if entry then
    if in_flight then
      mark_dropped := true;
      lost := true;
    end;
    if held then
      lost := true;
      if hold_readback then drop_waiting := true; else drop_held(); end;
    end;
  elsif SEED = 8 & mode_q != M_MEMTEST then
    mark_dropped := false;
  end;
end;

-- A marked grant that an entry crossed is released at its end, and is not
-- armed again.
procedure end_marked(whole: boolean);
begin
  assert level_valid "marked grant ends with the level invalid";
  if level != served then
    serve();
  elsif whole & !(mark_dropped & SEED != 2) then
    assert !lost "number lost by an entry into the memory test holds a frame";
    held := true;
    held_tested := false;
  elsif !whole & !(mark_dropped & SEED != 3) then
    armed := true;
  end;
  in_flight := false;
  mark_dropped := false;
end;

startstate "power up"
begin
  mode_in := M_IDLE;
  level := 0;
  served := 0;
  armed := false;
  in_flight := false;
  held := false;
  lost := false;
  reset_agents();
  reset_manager();
  clip_kept := true;
  clip_tested := false;
  quiet := false;
end;

-- host

ruleset m: mode_t do
  rule "host writes MODE"
    !quiet & mode_in != m & mode_q = mode_in
  ==>
  begin
    mode_in := m;
    apply_mode();
  end;
end;

rule "host writes HOLD_REQUEST"
  !quiet
==>
begin
  level := 1 - level;
end;

-- A start is taken only in the memory test mode, and one that comes during a
-- run is ignored.
rule "host starts a memory test run"
  !quiet & mode_q = M_MEMTEST & !run_waiting & !running
==>
begin
  run_waiting := true;
end;

rule "host asks to read back the clip"
  !quiet & readback_state = B_IDLE & clip_kept
==>
begin
  assert !clip_tested "clip read back after the memory test overwrote it";
  rb_busy := true;
  readback_state := B_CLIP;
end;

rule "host asks to read back the held frame"
  !quiet & readback_state = B_IDLE & held
==>
begin
  assert !held_tested "held frame read back after the memory test overwrote it";
  hold_readback := true;
  readback_state := B_HELD;
end;

-- From here on no host write, abort or reset happens, so the liveness
-- properties below ask whether work still gets done.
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
    writer_state := W_WRITING;
  else
    writer_state := W_IDLE;
  end;
  decision.valid := false;
  decision.accept := false;
end;

rule "writer finishes frame"
  writer_state = W_WRITING & writer_msg = W_NONE
==>
begin
  writer_msg := W_DONE;
  writer_state := W_IDLE;
end;

rule "writer aborts frame"
  !quiet & writer_state = W_WRITING & writer_msg = W_NONE
==>
begin
  writer_msg := W_ABORT;
  writer_state := W_IDLE;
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
  granted
==>
begin
  assert reader_state != R_READING "grant while reading";
  rd_req := false;
  reader_state := R_READING;
  granted := false;
end;

rule "reader finishes frame"
  reader_state = R_READING & reader_msg = R_NONE
==>
begin
  assert !reading_tested "frame delivered after the memory test overwrote it";
  reader_msg := R_DONE;
  reader_state := R_IDLE;
  undefine reading_tested;
end;

rule "reader aborts frame"
  !quiet & reader_state = R_READING & reader_msg = R_NONE
==>
begin
  reader_msg := R_ABORT;
  reader_state := R_IDLE;
  undefine reading_tested;
end;

-- read-back reader, one step for rb_done and rb_abort alike

rule "read-back ends"
  readback_state != B_IDLE
==>
begin
  if readback_state = B_CLIP then
    rb_busy := false;
  else
    hold_readback := false;
    if drop_waiting then drop_held(); end;
  end;
  readback_state := B_IDLE;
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

rule "manager takes writer start"
  writer_msg = W_START
==>
begin
  assert !wr_busy "start while the writer holds a slot";
  decision.valid := true;
  decision.accept := mode_q = M_CONTINUOUS;
  if decision.accept then
    wr_busy := true;
    wr_stale := false;
  end;
  writer_msg := W_NONE;
end;

rule "manager takes writer done"
  writer_msg = W_DONE
==>
begin
  assert wr_busy "done without a slot";
  if !wr_stale then
    newest_fresh := true;
    newest_tested := false;
  end;
  wr_busy := false;
  undefine wr_stale;
  writer_msg := W_NONE;
end;

rule "manager takes writer abort"
  writer_msg = W_ABORT
==>
begin
  assert wr_busy "abort without a slot";
  wr_busy := false;
  undefine wr_stale;
  writer_msg := W_NONE;
end;

rule "manager takes reader done"
  reader_msg = R_DONE
==>
begin
  assert rd_busy "reader done without a slot";
  if in_flight then end_marked(true); end;
  rd_busy := false;
  reader_msg := R_NONE;
end;

rule "manager takes reader abort"
  reader_msg = R_ABORT
==>
begin
  assert rd_busy "reader abort without a slot";
  if in_flight then end_marked(false); end;
  chain_open := false;
  rewound := true;
  rd_busy := false;
  reader_msg := R_NONE;
end;

-- The ring grant takes the newest fresh frame, marked if armed. Write cuts
-- and skips are left to the frame-store model, so only a mode change, a
-- reset and an aborted read end the chain here.
rule "manager grants ring slot"
  rd_req & !rd_busy & mode_q = M_CONTINUOUS & newest_fresh
==>
begin
  assert !granted "grant pending while idle";
  assert !chain_open | !rewound "grant continues a chain that a mode change or an abort ended";
  granted := true;
  chain_open := true;
  rewound := false;
  if armed then
    armed := false;
    in_flight := true;
  end;
  reading_tested := newest_tested;
  newest_fresh := false;
  undefine newest_tested;
  rd_busy := true;
end;

rule "manager grants clip slot"
  rd_req & !rd_busy & mode_q = M_REPLAY & clip_kept
==>
begin
  assert !granted "grant pending while idle";
  assert !chain_open | !rewound "grant continues a chain that a mode change or an abort ended";
  granted := true;
  chain_open := true;
  rewound := false;
  reading_tested := clip_tested;
  rd_busy := true;
end;

-- A release waits for the end of a marked grant and of a read-back of the
-- held slot.
rule "manager serves level"
  level_valid & level != served & !in_flight & !(held & hold_readback)
==>
begin
  serve();
end;

-- memory test engine

-- The run overwrites every slot, so the ghost marks whatever is still stored.
rule "engine starts run"
  run_waiting & ready()
==>
begin
  run_waiting := false;
  running := true;
  if clip_kept then clip_tested := true; end;
  if newest_fresh then newest_tested := true; end;
  if held then held_tested := true; end;
  if reader_state = R_READING then reading_tested := true; end;
end;

rule "engine ends run"
  running
==>
begin
  running := false;
end;

-- properties

invariant "engine never runs beside a frame-store client"
  running ->
    !(writer_state = W_WRITING | (decision.valid & decision.accept)
      | reader_state = R_READING | granted | readback_state != B_IDLE
      | in_flight);

invariant "nothing held in the memory test mode once the waits are over"
  (mode_q = M_MEMTEST & held) -> (hold_readback & drop_waiting);

liveness "memory test run starts"
  !quiet | !run_waiting;

liveness "reader keeps delivering"
  !quiet | granted | mode_q = M_IDLE | mode_q = M_MEMTEST
  | (mode_q = M_REPLAY & !clip_kept);

liveness "read-back ends"
  readback_state = B_IDLE;
