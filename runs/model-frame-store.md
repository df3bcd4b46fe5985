# Frame-store protocol, model check and slot manager

The frame-store protocol was model-checked with rumur 2025.02.02 (Debian) before
`bvm_slot_manager` was written. `make model` generates the verifier from
`model/proto/frame_store.m`, compiles it with `gcc -std=c11 -O2 -mcx16` and runs
it under a 300 s limit, then does the same for five copies with one planted bug
each, which must fail on the expected property. The machine has 15 cores and the
verifier uses all of them.

## Final run

```
== design: running (limit 300 s)
   exit 0 after 56 s: 12210612 states, 69191688 rules fired in 56s.
PASS design
...
6 passed, 0 failed
```

The state is 144 bits and the whole target took about two and a half minutes.
Over earlier runs of the same model with a replay count of at most 1 the time
varied from 34 s to 49 s with the same state count, the difference coming from
thread scheduling and other load on the machine.

| Run | Result | States | Property that failed |
|---|---|---|---|
| design | no error, liveness proved | 12,210,612 | |
| seed 1, new attempt does not wait for the reader | error | 36,232 | never read while written |
| seed 2, a lost frame between recorded frames is ignored | error | 184,611 | clip complete only after consecutive whole frames |
| seed 3, ring writer ignores the slot under read | error | 1,420 | never read while written |
| seed 4, new attempt also waits on a bare request | error | 12,251,220 | liveness "recording completes" |
| seed 5, a stale read moves the replay on | error | 25,522 | replay never passes the recording |

The counterexample of seed 1, as the verifier printed it, with only the rule
lines kept:

```
	invariant "never read while written" failed
Rule "reader raises request"
Rule "host writes MODE", m: M_RECORD
Rule "writer sees a frame start"
Rule "manager takes writer start"
Rule "writer takes decision"
Rule "writer finishes frame"
Rule "manager takes writer done"
Rule "writer sees a frame start"
Rule "manager grants clip slot"
Rule "host writes MODE", m: M_IDLE
Rule "host writes MODE", m: M_RECORD
Rule "manager takes writer start"
```

Slot 0 is granted to the reader, the host leaves and re-enters clip record, and
the first frame of the new attempt is given slot 0 while the grant is still on its
way. The testbench repeats it as `cex_new_attempt_overruns_reader`.

## What the model found

The first runs stopped on these errors, each of which changed the protocol or
the model:

* "ring grant not the newest frame": the writer had finished a newer ring frame
  whose end the manager had not yet taken. The newest frame is now defined as
  the newest whose end the manager has taken.
* "replay of an aborted attempt": a grant of slot 0 crossed the writer's abort of
  the same attempt. The frame is whole, so this is allowed, and the replay then
  restarts with the new attempt (`model_grant_crosses_abort`).
* "clip slot out of order": after enough mode changes the attempt number
  wrapped to the value of a frame still being written, and its end was counted.
  The manager now marks a held slot stale instead of comparing attempt numbers
  (`model_attempt_wrap_stale_done`).
* "aborted attempt continued", twice: the ghost check itself was wrong when the
  small attempt counter of the model wrapped. It now forgets a blocked attempt
  once the number is handed out again, and blocks only an abort of the current
  attempt.

The model then ran past the limit and was cut down as below.

| Model version | States | Time | Result |
|---|---|---|---|
| first complete version | over 264 million | cut at 300 s | time-out |
| replay count 0 and 1, ghost history dropped with the slots | over 74 million | cut at 120 s | time-out |
| the same with a clip of 2 slots | over 93 million | cut at 120 s | time-out |
| host write applied at once, frame across a mode change not published, ring and unfinished clip emptied on a mode change | 14,222,164 | 71 s | pass |
| the reader's retry flag kept only while it matters | 8,083,456 | 34 s to 49 s | pass |
| replay count 0, 1 and 2 (final) | 12,210,612 | 56 s | pass |

The first three rows count states explored when the run was cut, the 120 s runs
sharing the machine with each other. The changes in the fourth row are protocol
rules as well as reductions, and the RTL follows them. The clip stays at 3 slots.
The model leaves out attempt numbers above 3, replay counts above 2, frame
numbers, frame contents and SDRAM timing. Its liveness check proves that from
every reachable state, once the host and the environment are quiet, a grant and
a complete recording can still be reached. It does not prove that every fair
schedule reaches them.

## Slot manager timing

`make slot-ooc` runs Yosys `synth_ecp5` and `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 177` on seeds 1 to 3.
The first RTL made every decision in one sequential step, and the grant came last
and depended on everything before it:

```
Info:      logic  0.18  8.34 Source grant_LUT4_Z.F
Info:                          Sink rd_slot_TRELLIS_FF_Q_2.CE
ERROR: Max frequency for clock 'clk': 109.41 MHz (FAIL at 177.00 MHz)
```

| Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| first version | 109.41 MHz | | |
| grant first in the cycle, from registers only | 133.55 | 142.67 | 128.63 |
| newest frame number held in a register, replay-done flag registered | 131.87 | 124.12 | 133.46 |
| replay-done flag computed from registered passes | 153.85 | 152.21 | 147.80 |
| `replay_slot != recorded` in place of `<` in record mode | 161.37 | 161.21 | 160.51 |
| clip empty and full flags from registered counts | 174.37 | 177.62 | 174.28 |
| slot released by a same-cycle reader end (correction, see below) | 174.64 | 169.52 | 180.80 |
| attempt stepped from the register, at most once a cycle | 177.30 | 188.15 | 178.16 |

The `!=` compare relies on the replay never passing the recording, which was
added to the model as an invariant and holds. This build used 471 TRELLIS_COMB
and 156 TRELLIS_FF.

In the whole design the same manager limited `clk_sdram` to 129.10 MHz, so it was
reworked. The quasi-static `mode` and `replay_count` are now registered, flags
are kept beside the counts, and a frame start is decided in the cycle after it
arrives from registers alone, ahead of the other events of that cycle, so
`wr_decision` follows `wr_start` by two cycles. `make slot-ooc` was changed at the
same time to synthesize with `-nowidelut`, as the whole-design flow does, and to
run seeds 1 to 4 at 190 MHz:

| Manager (`make slot-ooc`, new settings) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| the version above | 173.61 MHz | 168.58 MHz | 175.72 MHz | 177.43 MHz |
| reworked | 250.56 MHz | 248.08 MHz | 249.75 MHz | 254.32 MHz |

The reworked manager uses 277 TRELLIS_COMB and 189 TRELLIS_FF. The steps and the
figures of the bridge around it are in the record "SDRAM controller and speed
bridge, out-of-context timing", section "Second pass".

## Testbench

`make slot-test` builds the Verilator testbench in about 10 s and runs 18 named
tests and 6 random runs of 84,000 cycles in about 1 s:

```
    seed 1: 1190 frames stored, 1527 grants, 8 clips completed
...
24 passed, 0 failed
```

During the timing work the reference comparison failed in all six random runs. A
reader end and a frame start in the same cycle left the start refused, because
the new clip-slot check read the registered reader state. The reader's own end
is now taken into account (`reader_kept`). The invariant checks alone would not
have caught it, because a refused frame breaks no property.

The reference was changed with the rework: it takes the mode and the replay
count one cycle later, and decides a frame start at the beginning of the next
cycle. The testbench's own checks follow a mode change one edge after it arrives,
and its directed tests wait two cycles for a decision.

`make slot-test-mutants` builds four copies of the RTL with one rule broken each,
and runs the testbench on them with the reference comparison off. Every mutant
failed. Before the rework: ring writer ignoring the reader (2 of 24 tests
failed), new attempt overrunning the reader (8), lost frame ignored (6), stale
read moving the replay on (9). After it, with the rules moved to the new lines:
2, 8, 8 and 8.

`make slot-test` first runs the manager in Icarus for 600 cycles and fails on
any unknown output after reset (1 passed, 0 failed). A copy without the reset of
`recorded` fails it at cycle 1, as it must.

The SDRAM bridge testbench of `tb/unit/sdram` was also built against this
manager in a scratch folder and passed (19 passed, 0 failed).

## Not checked

* The frame writer now pulses `wr_abort` for a capture abort or capture FIFO reset
  seen while it holds no slot. The bridge testbench checks a video loss between
  two recorded frames, but a loss in the cycles around a decision is covered only
  by the bridge's directed flush tests in continuous mode.
* The comment in `model/proto/frame_store.m` on the manager rule that applies the
  mode still says that the RTL applies a new value in the cycle it arrives. The
  RTL now registers it first, which only lengthens the bundle's delay, and the
  model was not changed or run again.
* The four-state run in Icarus covers one recording, its replay and a switch
  to continuous mode (600 cycles), not the random traffic.
* `make model` is not part of CI and needs the rumur package installed.

## Read-back client (release 2.1)

The model gained the clip read-back client, five planted bugs of its rules
(seeds 10 to 14) and the constant `CONTINUOUS_MODE`. `check.sh` now compiles the
verifiers four at a time and then runs them one after the other. Other builds
shared the machine during every run below.

The first version let the host ask for any clip slot and, in the quiet window,
ask again at once in every mode. It passed, but ran far past the limit:

```
	67256430 states, 373936434 rules fired in 494s.
```

The search itself took 91 s on 15 threads. The other 400 s went to rumur's final
liveness pass, which runs on one thread and sweeps the whole state set until no
state learns anything new. The read-back now asks for slots 0 and 2 only, and the
host asks again at once only in clip record, where a recording can wait for it.

| Model version | States | Design run | Result |
|---|---|---|---|
| release 2.0, no read-back | 22,656,228 | 95 s (search 26 s) | pass |
| read-back of any clip slot, asking again in every mode | 67,256,430 | 494 s (search 91 s) | pass, over the limit |
| read-back of slots 0 and 2 | 29,576,310 | 172 s (search 36 s) | pass |
| asking again only in clip record | 27,352,836 | 151 s (search 39 s) | pass |
| the attempt of a waiting entry starts after the read-back (final) | 27,150,264 | 181 s (search 37 s) | pass |

Of the liveness pass, "reader keeps delivering" costs the most. Without it the
pass took 50 s, and without "read-back ends" or "recording completes" it took
106 s and 120 s, in runs beside each other.

The planted bugs of seeds 4 and 14 are caught only by a liveness property, so
their verifiers explore every state first. In an earlier version of the model,
run beside the design run, each took 275 s on 29.6 million states. Nearly all
states lie in continuous mode, and without it the design has 347,070 states, so
both seeds now run with `CONTINUOUS_MODE: 0`. Their bugs concern clip record
alone.

| `make model` | Verifiers | Design run | Wall time |
|---|---|---|---|
| release 2.0 | 10, compiled one at a time | 95 s | 3 min 59 s |
| final, first run | 15, compiled four at a time | 181 s | 3 min 29 s |
| final, second run (load average 4.4 at the start) | 15, compiled four at a time | 197 s | 3 min 53 s |

The design run stays within the 300 s limit of each verifier, but with about
100 s to spare on a shared machine, and the liveness pass takes four fifths of
it.

```
== design: running (limit 300 s)
   exit 0 after 181 s: 27150264 states, 188653110 rules fired in 181s.
PASS design
...
== seed-readback-request-delays-recording: running (limit 300 s)
   exit 1 after 1 s: 344982 states, 2242503 rules fired in 1s.
PASS seed-readback-request-delays-recording: caught by "liveness property "recording completes" violated"
15 passed, 0 failed
```

| Run | States | Property that failed |
|---|---|---|
| seed 10, a read-back granted during a recording for a slot already written | 1,870 | read-back granted outside a complete clip |
| seed 11, a mode change drops the read-back's hold | 210,277 | read-back holds its slot until it ends |
| seed 12, an entry into clip record during a read-back accepts frames | 439,299 | never read while written |
| seed 13, an SDRAM-domain reset keeps the read-back's hold | 221,795 | read-back asked while one is held |
| seed 14, a new attempt also waits while a read-back is asked for, without continuous mode | 344,982 | liveness "recording completes" |

The counterexample of seed 12 from a single-threaded verifier, without the
writer's steps of the three recorded frames:

```
	invariant "never read while written" failed
Rule "host writes MODE", m: M_RECORD
Rule "host writes MODE", m: M_IDLE
Rule "writer sees a frame start"
Rule "host asks to read back a clip slot", k: 0
Rule "host writes MODE", m: M_RECORD
Rule "manager takes writer start"
```

The clip is recorded and kept in idle mode, slot 0 is granted to the read-back,
and the frame start that was already waiting is given slot 0 of the new
recording. The unit testbench repeats it as `cex_readback_record_entry_waits`.

The version in the fourth row of the first table stepped the attempt at the mode
change and only refused frames until the read-back ended. In the final version
the attempt steps in the cycle after the end, while the clip is still emptied at
the mode change, and the invariant "no attempt starts during a read-back" was
added for it.

`make slot-ooc` on the manager with the read-back ports, 303 TRELLIS_COMB and
215 TRELLIS_FF:

| Manager | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| release 2.0 | 250.56 MHz | 248.08 MHz | 249.75 MHz | 254.32 MHz |
| with the read-back | 241.84 MHz | 244.14 MHz | 243.72 MHz | 249.38 MHz |

`verilator --lint-only -Wall` is clean on the manager alone and in `make
sdram-lint`. A directed Icarus run of 49 checks in a scratch folder (grant and
refusal codes, the two-cycle decision, the wait of clip record, a grant in the
cycle of the mode change, the SDRAM-domain reset) passed, and failed on two
copies of the manager, one without the frame refusal during the wait and one
that steps the attempt at the mode change.

`make slot-test` passed on this manager, the four-state run (1 passed, 0
failed, and the copy without a reset value caught) and the unit testbench with
its read-back cases (56 passed, 0 failed). `make slot-test-mutants` caught all
twelve mutants, five of them in the read-back rules. The rule of
`new-attempt-overruns-reader` was moved to follow its line, which the wait of
clip record split in two.

The five counterexamples run as `cex_readback_*` cases of the unit testbench.
Their top-level cases were not written at this run.
