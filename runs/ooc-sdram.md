# SDRAM controller and speed bridge, out-of-context timing

The controller, arbiter, frame writer and frame reader were timed alone with
`make sdram-ooc` (Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 177`).
The target is 177 MHz, about a third above the 133.33 MHz of `clk_sdram`. The
pin registers are built as fabric flops in this run (`read_slang -U SYNTHESIS`),
because I/O cell flops cannot be packed without I/O buffers, so the paths into
the I/O cells are not timed here.

## First pass

The first version picked each SDRAM command in one cycle from the live request
of the writer or reader, compared the request's row with the open row, and fed
the command straight into the bank timers. It reached 96.5 MHz:

```
Info:   clk-to-q  0.40  0.40 Source u_writer.request_slot_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  7.36 Source u_ctrl.cmd_LUT4_Z.F
ERROR: Max frequency for clock 'clk': 96.49 MHz (FAIL at 177.00 MHz)
```

The fixes, each found from the next critical path:

* The arbiter holds its request in a register, and its grants reach the writer
  and reader one cycle later. The cycle after a grant loads nothing, so a stale
  request is never taken twice.
* The controller applies each command to its bank state one cycle later, builds
  the issue conditions per bank in one register stage and per transfer in a
  second, and issues nothing but a scheduled column command in the two cycles
  after any command. The timers are loaded with their spacing less three, so the
  SDRAM spacings are unchanged. The row compares against the request and the
  current transfer run in parallel for all four banks.
* The writer takes the capture FIFO through a head register and a spare, with the
  tags decoded on entry. It checks a word's tag in one cycle and stores it in the
  next, so it takes at most one word in two cycles (66.7 Mword/s, above the
  49.5 Mword/s of an active line), and it counts a closed burst slot one cycle
  late.
* The reader registers the block RAM output, its burst request and its word and
  room flags, and reads its buffer at most every third cycle.

| Step (seed 1, stand-in slot manager) | Fmax | Next critical path |
|---|---|---|
| first version | 96.5 MHz | writer request, row compare, command, bank timers |
| registered arbiter request, registered issue flags | 127.6 MHz | command to transfer state |
| issue flags two stages behind, registered initialization command | 144.3 MHz | writer tag check to slot count |
| writer input stage of two words | 138.8 MHz | bank state through the current bank's mux to a flag |
| issue flags per bank, then per transfer | 153.8 MHz | reader block RAM output to its queue |
| register after the reader's block RAM | 144.7 MHz | grant to the reader's word count |
| grants one cycle late | 169.4 MHz | writer input stage to slot count |
| writer head register, slot count a cycle late | 159.5 MHz | reader request to arbiter load |
| reader burst request registered | 171.4 MHz | new row to row compare |
| row compares split from the activate | 179.9 MHz | stand-in slot manager |
| reader word and room flags, command decode registered | 178.6 MHz | stand-in slot manager |
| writer judges a word in one cycle and stores it in the next | 185.8 MHz | timing stub, writer block RAM output |

## Figures after the first pass

The runs with `bvm_slot_manager` are repeated with `make sdram-ooc
SDRAM_OOC_SEED=n`. The other two managers, a continuous-only stand-in used
before `bvm_slot_manager` existed and a timing stub of registers with the same
ports, were given through `SDRAM_MANAGER` and are not kept in the repository.

| Slot manager | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| timing stub (registers only) | 185.8 MHz | 181.9 MHz | 185.8 MHz | 181.9 MHz |
| `bvm_slot_manager` | 172.0 MHz | 179.1 MHz | 182.8 MHz | 181.2 MHz |

With the real manager seed 1 failed 177 MHz inside the manager, and a first run
of the whole design placed the same manager logic far enough apart that
`clk_sdram` reached only 129.10 MHz against 133.33 MHz (seed 1, a path from
`u_speed_bridge.u_manager.mode_q` through the writer's stale flag, the reader's
stale flag and the replay slot into `replay_done`, 2.19 ns of logic and 5.55 ns
of routing).

## Second pass

The aim was raised to 190 MHz out of context on each of seeds 1 to 4. Every run
below is `make -f mk/sdram.mk sdram-ooc SDRAM_OOC_SEED=n` on a copy of the RTL
under `build/`. Repeating the first row and the row "abort and read flags
registered" with `SDRAM_OOC_MHZ=190` gave the same figure on every seed, so the
static placer does not use the target here.

The manager had made its protocol step as one chain: the mode comparison on the
live `mode` input, then the writer's end, the restart, the reader's end, the
replay slot, the pass count and the replay-count comparison, with the frame start
decided last. It was rewritten so that every event is decoded from the inputs and
registered flags:

* `mode` and `replay_count` are registered, and the mode comparison is made a
  cycle ahead, so a new mode is applied one cycle after it arrives and a new
  count two cycles after.
* Flags are kept beside the counts: clip empty, last and full, replay on the last
  slot, replay behind the recording, the saturated next pass count, whether an
  abort would restart the recording, and whether the reader holds a current clip
  slot.
* A frame start is registered and decided in the next cycle from registers only,
  ahead of the other events of that cycle. The decision is the one the start got
  before, and `wr_decision` now follows `wr_start` by two cycles. The writer
  already waits for it, and the protocol model's writer channel covers the wait.

The remaining paths then ended at the block RAM outputs of the writer and reader
buffers, through one LUT. Yosys builds a bypass to return old data when one
address is read and written in the same cycle, and a test module with the same
256 x 32 array showed 42 LUT4 and 74 flip-flops for it next to the DP16KD. Both
buffers now read X there, as the SRAM wrappers do, and Yosys maps each array to a
DP16KD alone. Neither buffer reads the slot it is filling.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before (first-pass manager) | 171.97 | 179.05 | 182.75 | 181.23 |
| registered mode and count, flags beside the counts | 181.65 | 184.40 | 178.38 | 177.27 |
| block RAM reads without bypass, ring pick split | 193.99 | 191.31 | 183.69 | 183.55 |
| frame start decided a cycle later | 195.69 | 190.44 | 195.66 | 190.22 |
| next pass count registered | 191.90 | 194.70 | 191.98 | 189.43 |
| abort and read flags registered | 186.43 | 194.97 | 195.69 | 190.77 |
| writer tags decoded after the head register (final) | 195.69 | 194.06 | 194.14 | 192.60 |

All figures are in MHz. The last change is aimed at the whole design, where the
capture FIFO's block RAM drives the writer's input stage, and it does not touch
any path of this run. In its row and the one above, the critical path on every seed runs
from a DP16KD output of the writer or reader buffer straight into a flip-flop,
with no logic between:

```
Info:   clk-to-q  4.26  4.26 Source u_writer.buffer.0.0.DOB4
Info: 4.26 ns logic, 0.85 ns routing
Info: Max frequency for clock 'clk': 195.69 MHz (PASS at 177.00 MHz)
Info:   clk-to-q  4.10  4.10 Source u_writer.buffer.0.0.DOA11
Info: 4.10 ns logic, 1.09 ns routing
Info: Max frequency for clock 'clk': 192.60 MHz (PASS at 177.00 MHz)
```

The block RAM clock-to-output of 4.1 ns to 4.26 ns is the floor for these reads,
and the route to the flip-flop (0.85 ns to 1.10 ns across the runs) decides the
figure. Only the DP16KD output register would shorten it, and the Yosys memory
library does not infer it. The final build meets 190 MHz on all four seeds, but
the previous row, with the same logic on these paths, missed it on seed 1 by
3.6 MHz, so the margin over 190 MHz is placement luck of about 10 MHz either way.

`make slot-ooc` now synthesizes the manager with `-nowidelut`, as the whole-design
flow does, and runs seeds 1 to 4 at 190 MHz. Under these settings:

| Slot manager | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before | 173.61 MHz | 168.58 MHz | 175.72 MHz | 177.43 MHz |
| final | 250.56 MHz | 248.08 MHz | 249.75 MHz | 254.32 MHz |

Utilization, from nextpnr on seed 1:

| Build | TRELLIS_COMB | Flip-flops | EBR | LUT RAM |
|---|---|---|---|---|
| customer's estimate | 2,800 | | 8 | |
| bridge, before | 1,998 | 1,279 | 2 | 14 |
| bridge, final | 1,910 | 1,167 | 2 | 14 |
| slot manager alone, before | 298 | 156 | | |
| slot manager alone, final | 277 | 189 | | |

The two EBR are the writer's and the reader's four-burst buffers (256 x 32 each).

## Tests after the change

`make slot-test` passed (24 passed, 0 failed, and the four-state run 1 passed,
0 failed), `make slot-test-mutants` caught all four mutants, and `make sdram-test`
passed (22 passed, 0 failed for 288 x 241, 33 passed, 0 failed for 240 x 240 with
the clip and bandwidth cases), with both planted-fault runs failing as they must.
The new writer run clears the writer's `wr_abort` pulses while it holds no slot,
and fails 8 of 28 checks, among them the restart of the clip after a video loss,
the clip never complete with a gap, and the stored start after a refused frame
cut by a tag-8 word or a reserved tag. The check for a refused frame cut by the
next tag-1 word is masked there by the earlier failures, so it was shown once on
a scratch copy whose skip state leaves on a tag-1 word without a report (2 of 22
checks failed, that check among them).

The reference in `tb/unit/slot_manager` was changed to take the mode and the
count one cycle later and to decide a start in the next cycle, ahead of the other
events, and it agrees with the RTL in every cycle of the six random runs.

## Not checked

Hold time was not analysed. The paths into and out of the I/O cells, the read
capture window and the `sdr_clk` phase are outside this run. Their budget is
computed in the SDRAM controller and speed bridge document, from assumed board
and SDRAM figures. The 190 MHz aim rests on one block RAM route per seed, as
above. The path from the capture FIFO's block RAM into the writer is not in these
runs, because the FIFO is outside the bridge, and it is timed only in the whole
design (record "Speed bridge in the whole design"). `make model` was not run
again, because the protocol model did not change.
