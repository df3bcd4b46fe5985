# Block testbench

The block testbench drives `bvm_block` directly on one clock and checks every record word and every register read against the model in `model/`. It is built twice with Verilator, once with the FPGA wrapper view (`rtl/wrap/fpga`) and once with the ASIC view (`rtl/wrap/asic`), and both runs must pass and produce identical transcripts.

## Running

| Target | Content |
|---|---|
| `make block-test` | every CI case in both views, then a comparison of the two transcripts. `persistence_saturation` (262 frames, about two minutes) runs in a process of its own beside the other cases of each view, so four processes run at once |
| `make block-test-full` | one 1920 x 1080 frame in both views, outside CI |
| `make block-test-mutants` | planted faults in copies of the block RTL (`tb/block/mutants.txt`), each of which must fail a case (outside CI) |

To run single cases, call the binary with their names, for example `build/model/tb-fpga/Vbvm_block --view fpga range_guard abort`. `--list` prints the cases, `--full` adds every case outside CI except `replay`, `--except NAME` leaves a case out of the CI set, and `--fail-fast` stops at the first failing case. Each run ends with `N passed, N failed`, and a case that cannot run (a missing build, a time-out or an exception) counts as failed. `make block-test` runs the two views side by side.

The mutant runner plants each fault with its sed expression, builds the FPGA view and runs every CI case with `--fail-fast`, three mutants at a time. A mutant whose expression no longer changes its file counts as missed, as does one that does not build, so a line rewritten in the RTL must have its mutant carried to the new line.

## Stimulus and checks

The pixel driver presents one transfer at a time and keeps `pix_valid` high until it is taken, with random gaps (10% by default). It drives `pix_restart` as the case asks on every start of frame and at random on every other transfer and between transfers, where the block must ignore it, and it passes the driven bit to the model with each pixel. The register driver runs APB3 setup and access phases. The result sink holds `res_ready` high between records and drops it at random inside a record, and it drives a random `res_space` from a range chosen per frame. The range is always chosen so that every record of the frame fits, or fails to fit, for every value in it, so the drop decision does not depend on the cycle in which the block makes it. A frame can also be run with `res_ready` low between records, in which case every record of that frame must be dropped.

A start of frame is never presented while a COMMIT write is in progress or in the cycle after it completes, and a COMMIT write never starts while a start of frame is waiting. The commit is applied in the cycle before the start of frame is taken, so this is the closest pair with a single correct outcome, and `commit_back_to_back` reaches it. When a pixel and a register write complete on the same edge, the model takes the pixel first, because the block applies the write one cycle later. This matters for `CONTROL`.

The testbench tells the model of every start of frame that the block refuses, so that the model applies the commit, as the block does, when a `CONTROL` write clears enable in the swap cycle. Such a write fails the case as a testbench error unless a `STATUS` read has shown bits 9 and 8 at 0 since the last start of frame, because the model cannot time the end of the barrier.

`contrast_read_swap` holds a start of frame back behind a few stray pixels and then releases it with no gaps, so the cycle in which it is first offered is known. With a commit armed, the block refuses it in exactly that cycle, which is the swap cycle, and takes it in the next. The case checks both cycles and logs the offset of each read's table cycle from the swap. The model needs no timing for these reads, because the shadow entry that it returns does not change at the swap.

After every reset the testbench polls `STATUS` until the contrast table fill has finished, and it loads a contrast table only where the wanted table differs from the model's shadow table. After a reset the model holds the default table, so the frames after a reset are scored with the table that the block filled itself. The model is clocked only on edges outside reset, so its 8,450-cycle fill ends on the same edge as the block's.

| Check | When |
|---|---|
| Every record word equals the model's, in order | at each `res_eor` |
| `res_sor` and `res_eor` sit on the first and last word of each record | every word |
| A frame record equals a fresh model run with the parameters of the generation it names, except for the restart flag, which a fresh run cannot know, and the header and max_vis of each of the frame's map records equal that run's map | every frame record |
| The restart flag equals the testbench's own expectation (Chain restart) | every record |
| Every count follows the count rule (Chain restart), and bits 31:16 of every entry are 0 | every map record |
| S and S2 equal the weighted sums of the record's own P_s and P2_s, the words of a disabled scale are 0, P2_s equals P_s, is at least P_s or is at most P_s as q2 equals q, is below it or is above it, and a percentile of rank 0 equals the largest max_vis in the scale's map | every frame record |
| The version field is 2, flag bits 7:6 are 0, and a map record has no dropped-map flag | every record |
| `PSLVERR` equals the model's, and `PRDATA` equals the model's where the model is certain | every APB access |
| `PSLVERR` is high, and `pix_ready` and `res_valid` are low, while `rst` is high | every cycle in reset |
| `pix_ready` is low while the model's table fill runs, and high in the first cycle after it unless a start of frame is offered | every cycle after reset |
| `pix_ready` is high while `CONTROL.enable` is 0 | every cycle outside reset and the fill |
| `dbg_phase` bit s is high exactly when the cycle count since reset is a multiple of 2^s | every cycle |
| `dbg_mark` matches the pixel taken in that cycle | every cycle, except the pixel that breaks the line format |
| Each `expect.KEY` of the case file equals the RTL's field, and each `expect.min.KEY` is at most that field (`score`, `score2`, `scored0`, `percentile0`, `percentile2_0`, `masked0`, `map_max0`, any other key fails) | every frame of the cases that check expectations |

Counters, `STATUS[8:0]` and the shadowed registers are read when the block is idle. `COMMIT` is compared on every read, because the model keeps a commit pending in the same cycles as the block. `STATUS[10]` is not compared within 64 cycles of the end of the table fill. `STATUS[9]` and `PROBE_SELECT` are not compared.

## Chain restart

The testbench derives the restart that it expects of every frame from its own stimulus, never from the model or the block. It keeps `CONTROL.enable` as it wrote it, whether it has written a commit that no start has taken yet, the frame format that it wrote and committed, and its position in the frame from the pixels that the block took. A start taken with enable set restarts the chain when one of these came since the previous start taken: a reset that it drove, a discard that it caused (an abort or a start of frame inside a frame, a wrong line end, or enable cleared inside a frame), a start that it offered while it had written `CONTROL = 0`, or its own armed commit, which that start applies. A start that carries `pix_restart` restarts as well. The expectation is kept by frame number, and the restart flag of every record is compared with it.

A CONTROL write that clears enable near a start of frame with a commit armed always gives a restarted next frame under the Interface document's rules, whether the start is dropped, or taken and then discarded, so the expectation does not depend on the cycle. A FORMAT write within eight cycles of the end of a table copy fails the case as a testbench error, because its outcome would depend on one cycle.

Each map record is also checked against the count rule on its own. The count of a block must be 0 where max_vis is below T of the record's generation, 1 where the frame is expected to restart, and otherwise one more than the count in the same scale's map record of the previous scored frame, held at 255. Where that record was dropped for lack of room, only a count of at least 1 is required.

## Cases

| Case | Content |
|---|---|
| `smoke` | reset values, RECORD_VERSION 2 and the reset values of PERCENTILE2 and PERSIST_THRESHOLD, writes with bits above their fields, error responses, 3 frames of 240 x 240 and 2 of 288 x 264 |
| `range_guard` | flat 400 beside flat 433, span 31, span 32 and the end-of-range tiles, with their case expectations checked on the RTL's records |
| `table_commit` | a load of step 1 of every table slow enough to cross a frame start, a commit, refused writes while pending, and a read-back of the copied table into step 2 and across the wrap from step 4 to step 1 |
| `commit_back_to_back` | frames without gaps, a commit in the last row of a frame, one between frames, and one on an idle block followed at once by a start of frame |
| `early_sof` | a start of frame in row 100 and another at pixel 5 |
| `abort` | aborts before, inside and right after frames |
| `eol_error` | an end of line at column 100 and a missing one |
| `reset_mid_frame` | `rst` in row 100, an access in the first cycle after it, then two whole frames |
| `reset_after_flat` | a flat frame of code 4, `rst`, then banded frames, the last with 4-code bands |
| `pixels_before_sof` | stray pixels before the first and between frames |
| `table_after_reset` | a frame with a table of all 65535, `rst`, pixels offered during the fill, a refused table write and a waiting table read during the fill, a read-back of all 4,096 entries and of scales 1 to 7, then the same frame with no table load, whose map must differ from the first |
| `disable` | `CONTROL.enable` cleared in the middle of a frame while pixels flow and set again inside the next frame, then cleared while a start of frame waits at the barrier |
| `record_drop` | map records too long for `res_space`, every record too long, `res_ready` low, and `res_space` equal to a record's length |
| `random_params` | random sizes, thresholds, weights, percentiles and contrast tables |
| `step_bands` | bands of 1, 2, 3 and 4 codes, 64 pixels wide, at codes 64, 488 and 912, and four strips holding all four steps |
| `code_ends` | windows spanning 28 to 31 codes with centres at the four lowest and four highest codes, and the windows of codes 0, 1, 2 and 30 and of 993 and 1021 to 1023 |
| `shadow_generation` | two commits that each change every table, then step 3 of scale 2 alone, and a read-back of every shadow table |
| `reset_tables` | the first frame after power-on and after two resets over tables of 65535, a table write and then a table read in the first cycle after reset, each held until the fill ends, and a read-back of every table |
| `contrast_read_swap` | a CONTRAST_DATA read with its table cycle 3 cycles before to 3 cycles after the commit swap, over the first commit after power-on and after each of six resets and over seven later commits, each returning the entry written before the commit and held until the table copy ends when it meets the swap or the copy, then a COMMIT read, a table write with a read-back and a table read, each set up in every cycle from swap + 1023 to swap + 1029 around the end of the copy, with the outcome and latency of each checked against the Interface document |
| `disable_swap` | `CONTROL.enable` cleared by a write completing from 2 cycles before to 2 cycles after the commit swap, each followed by a PERCENTILE write set up at swap + 1026 and, for the swap cycle once more, at swap + 1025, with the start-of-frame cycle, STATUS, COMMIT and the write's outcome checked against the Interface document, then enable set, a second commit and a scored frame |
| `decimator_taps` | asymmetric taps in every stage, a tap change committed while a frame runs and taken by the next frame with no gap, and box filters with other shifts |
| `restart_causes` | each restart cause alone at T = 0, where every count is the length of the chain: the commit after reset, a commit alone, an abort in row 120 and three aborts while scale 0 drains its first block row, a start of frame in row 100, a line end at column 100, enable cleared and set again inside a frame, a start dropped while disabled without and with the restart bit, and the restart bit. Each is followed by a frame that must continue the chain with counts of 2. A start of frame with abort and the restart bit must not restart, and a commit armed over a dropped start must be applied, with one restart, by the next start taken |
| `dropped_restart_bit` | two frames of 4-code bands with counts of 2, a start with the restart bit dropped while disabled, then a frame without the bit, whose records must carry the restart flag with every count at most 1 |
| `persistence_count` | 20 identical frames, then one with the left half flat and the first again, with T the median non-zero max_vis of scale 0 in a model run of the content. Each count must rise by one a frame where max_vis reaches T, fall to 0 on the flat frame where max_vis drops below T, and start again at 1 |
| `persistence_saturation` | as `persistence_count` with 260 identical frames, so that counts hold at 255 from frame 255 on and fall from 255 to 0 |
| `persistence_threshold` | three frames at T chosen as the largest value below 255 for which a model run of the content has blocks at both T and T - 1, then two frames at T = 255 with uniform contrast tables chosen, from 65535 down in steps of 7/8, as the first that put blocks at 254 and 255. Blocks at T count and blocks at T - 1 read 0 |
| `persistence_t0` | four frames of 288 x 264 at T = 0, where every block counts every frame, including the 16 blocks of scale 4 with no scored centre, then three at T = 1, where those blocks read 0, and the chain of `persist_restart` with its case expectations |
| `second_percentile` | q = 3000 with q2 equal to q, below it, 0, 65535 and above it, two frames each |
| `restart_reset` | two 1920 x 1080 frames straight after power-on with no register write, the first restarted by the reset alone and the second continuing its chain, then `rst` in the barrier of a third frame and a fourth frame, restarted again |
| `full_hd` | one 1920 x 1080 frame straight after reset with no register write, so that it uses the table bank that is active at reset (outside CI) |
| `replay` | the frames and parameters of `replay.case` in the case folder, each frame queued once the one before has been taken, then a register check. It runs only when named, and the clip sign-off's `replay` command writes the case file (outside CI) |
