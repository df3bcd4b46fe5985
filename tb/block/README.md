# Block testbench

The block testbench drives `bvm_block` directly on one clock and checks every record word and every register read against the model in `model/`. It is built twice with Verilator, once with the FPGA wrapper view (`rtl/wrap/fpga`) and once with the ASIC view (`rtl/wrap/asic`), and both runs must pass and produce identical transcripts.

## Running

| Target | Content |
|---|---|
| `make block-test` | every CI case in both views, then a comparison of the two transcripts |
| `make block-test-full` | one 1920 x 1080 frame in both views, outside CI |
| `make block-test-mutants` | planted faults in copies of the block RTL (`tb/block/mutants.txt`), each of which must fail a case (outside CI) |

To run single cases, call the binary with their names, for example `build/model/tb-fpga/Vbvm_block --view fpga range_guard abort`. `--list` prints the cases, and `--fail-fast` stops at the first failing case. Each run ends with `N passed, N failed`, and a case that cannot run (a missing build, a time-out or an exception) counts as failed. `make block-test` runs the two views side by side.

The mutant runner plants each fault with its sed expression, builds the FPGA view and runs every CI case with `--fail-fast`, three mutants at a time. A mutant whose expression no longer changes its file counts as missed, as does one that does not build, so a line rewritten in the RTL must have its mutant carried to the new line.

## Stimulus and checks

The pixel driver presents one transfer at a time and keeps `pix_valid` high until it is taken, with random gaps (10% by default). The register driver runs APB3 setup and access phases. The result sink holds `res_ready` high between records and drops it at random inside a record, and it drives a random `res_space` from a range chosen per frame. The range is always chosen so that every record of the frame fits, or fails to fit, for every value in it, so the drop decision does not depend on the cycle in which the block makes it. A frame can also be run with `res_ready` low between records, in which case every record of that frame must be dropped.

A start of frame is never presented while a COMMIT write is in progress or in the cycle after it completes, and a COMMIT write never starts while a start of frame is waiting. The commit is applied in the cycle before the start of frame is taken, so this is the closest pair with a single correct outcome, and `commit_back_to_back` reaches it. When a pixel and a register write complete on the same edge, the model takes the pixel first, because the block applies the write one cycle later. This matters for `CONTROL`.

The testbench tells the model of every start of frame that the block refuses, so that the model applies the commit, as the block does, when a `CONTROL` write clears enable in the swap cycle. Such a write fails the case as a testbench error unless a `STATUS` read has shown bits 9 and 8 at 0 since the last start of frame, because the model cannot time the end of the barrier.

`contrast_read_swap` holds a start of frame back behind a few stray pixels and then releases it with no gaps, so the cycle in which it is first offered is known. With a commit armed, the block refuses it in exactly that cycle, which is the swap cycle, and takes it in the next. The case checks both cycles and logs the offset of each read's table cycle from the swap. The model needs no timing for these reads, because the shadow entry that it returns does not change at the swap.

After every reset the testbench polls `STATUS` until the contrast table fill has finished, and it loads a contrast table only where the wanted table differs from the model's shadow table. After a reset the model holds the default table, so the frames after a reset are scored with the table that the block filled itself. The model is clocked only on edges outside reset, so its 8,450-cycle fill ends on the same edge as the block's.

| Check | When |
|---|---|
| Every record word equals the model's, in order | at each `res_eor` |
| `res_sor` and `res_eor` sit on the first and last word of each record | every word |
| A frame record equals a fresh model run with the parameters of the generation it names | every frame record |
| `PSLVERR` equals the model's, and `PRDATA` equals the model's where the model is certain | every APB access |
| `PSLVERR` is high, and `pix_ready` and `res_valid` are low, while `rst` is high | every cycle in reset |
| `pix_ready` is low while the model's table fill runs, and high in the first cycle after it unless a start of frame is offered | every cycle after reset |
| `pix_ready` is high while `CONTROL.enable` is 0 | every cycle outside reset and the fill |
| `dbg_phase` bit s is high exactly when the cycle count since reset is a multiple of 2^s | every cycle |
| `dbg_mark` matches the pixel taken in that cycle | every cycle, except the pixel that breaks the line format |
| Each `expect.KEY` of the case file equals the RTL's field, and each `expect.min.KEY` is at most that field (`score`, `scored0`, `percentile0`, `masked0`, `map_max0`, any other key fails) | every frame of the cases that check expectations |

Counters, `STATUS[8:0]` and the shadowed registers are read when the block is idle. `COMMIT` is compared on every read, because the model keeps a commit pending in the same cycles as the block. `STATUS[10]` is not compared within 64 cycles of the end of the table fill. `STATUS[9]` and `PROBE_SELECT` are not compared.

## Cases

| Case | Content |
|---|---|
| `smoke` | reset values, error responses, 3 frames of 240 x 240 and 2 of 288 x 264 |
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
| `full_hd` | one 1920 x 1080 frame straight after reset with no register write, so that it uses the table bank that is active at reset (outside CI) |
