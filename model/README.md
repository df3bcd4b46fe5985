# Fixed-point model

The model is the bit-exact reference for the banding-visibility block. It is a C++17 static library (namespace `bvm`, standard library only) with three command-line tools and one unit-test program. The block-level testbench links the same library, so a result that the model and the RTL agree on has been computed twice from the interface specification.

## Design

The library follows the block's data path one stage at a time.

| Stage | Function or class | Header |
|---|---|---|
| Decimation to the next scale | `decimate` | `bvm/algorithm.h` |
| Column words, column histograms, window vector, window range | `ScalePipeline` | `bvm/algorithm.h` |
| Neighbour counts, Sobel gradient, mask, visibility | `neighbour_counts`, `sobel_magnitude`, `is_masked`, `visibility` | `bvm/algorithm.h` |
| Two percentiles and block maps | `FrameScorer::score_scale`, `percentile_rank`, `percentile_level` | `bvm/algorithm.h` |
| Persistence count of one block | `persistence_count` | `bvm/algorithm.h` |
| Result records, format version 2 | `map_record`, `frame_record`, `split_records` | `bvm/record.h` |
| Registers, frame barrier, commit, drops, persistence chain | `Block` | `bvm/block.h` |

`ScalePipeline` keeps the hardware's incremental state rather than recounting each window. Column histograms hold 4-bit counts, are overwritten with a one-hot count at row 0 and persist between frames, and the window vector holds 8-bit counts that are reloaded at column 0. Every scored window is also counted directly from the image. The model throws `CountMismatch` when the window range differs from the direct count, and, in every window that spans fewer than 32 codes, when a folded bin or a neighbour count used by the score differs from the exact code count. A model that left out the end-of-range rule would fail this check on the first window whose span is exactly 31 codes with the centre at one end.

`FrameScorer` computes any subset of the five scales. For each it finds P_s at rank K_s = max(1, (N_s x q) >> 16) and P2_s at rank K2_s = max(1, (N_s x q2) >> 16) in the same visibility histogram, and it forms S and S2 over the enabled scales. It keeps no state from one frame to the next. `Block` is built with the set of scales that the RTL has (`Block(0x1F)` for the five-scale build, `Block(0x01)` for a scale-0 build), reads 0 in `SCALE_ENABLE` and in `CONTRAST_DATA` for missing scales, and emits records only for scales that are both built and enabled. Call `set_compute_all(true)` to score the other scales as well, so that later builds can be checked against the same code.

`Block` starts, and restarts on `reset()`, with `CONTROL.enable` set and the default contrast table in both copies of every scale, as the block is after its table fill. The fill itself is modelled only as far as the block testbench compares it. `STATUS` bit 10 reads 1 until `clock()` has counted `kTableFillCycles` (8,450) cycles, which is the length of the fill in a build whose slowest phase is always high. A pixel transfer or an accepted `CONTRAST_DATA` access ends the fill at once, because the block holds either until the fill has finished. `stepped_contrast_table` builds the default table with the block's own incremental steps and returns the number of cycles they take.

You call `pixel()` in the cycle in which the block takes the pixel, with the pixel port's restart bit as its last argument, a register access in the cycle in which it completes, and `clock()` once at the end of every cycle. After the start of frame that applies a commit, `COMMIT` reads 1 and writes to shadowed registers are refused until `clock()` has counted `kCopyPendingCycles` (1,026) cycles. The block applies the commit one cycle before it takes the start of frame and decides an access in its setup cycle, one cycle before completion, so the count ends with the block's last refused setup cycle, swap + 1025.

Call `start_refused()` in every cycle in which the block refuses an offered start of frame. A `CONTROL` write that clears enable in such a cycle, with a commit armed, no frame running and the copy and the fill over, applies the commit there, as the block does in its swap cycle, and the start of frame that follows is dropped. The model has no drain time, so it cannot tell the swap cycle from an earlier cycle of the barrier. Before you clear enable beside a waiting start of frame with a commit armed, `STATUS` bits 9 and 8 must have read 0 since the last start of frame.

## Persistence chain

`Block` keeps the persistence count of every block of every scale that it pools, and it pools every built scale in every scored frame, whether or not `SCALE_ENABLE` reports it. When a frame ends, each count becomes min(255, previous + 1) if the block's max_vis is at least T (`PERSIST_THRESHOLD`), and 0 otherwise. The previous count is taken as 0 in a restarted frame. Every entry of the map is counted, including blocks that no scored centre reached, which have max_vis 0. A map record entry is {16'b0, count, max_vis}, and `ScaleResult::count` holds the counts beside `ScaleResult::map`.

A frame is restarted when its start of frame is taken after any of these since the last start taken:

| Cause | Model call |
|---|---|
| Block reset | `reset()`, and the first frame of a new `Block` |
| Discarded frame | abort in a frame, start of frame inside a frame, wrong line end, `CONTROL.enable` cleared in a frame |
| Commit applied | the start of frame that swaps, or the `CONTROL` write in the swap cycle |
| Start of frame dropped while disabled | `pixel()` with `sof` set, `abort` clear and `CONTROL.enable` low, whatever its restart bit |
| Restart bit on the start itself | `pixel()` with `sof` and `restart` set |

A start of frame that arrives inside a frame discards that frame and is itself restarted. A record dropped for lack of result space does not restart the chain, and neither do pixels dropped without a start of frame or an abort with a start of frame while disabled. `restart_pending()` reads the sticky cause and `frame_restarted()` the flag of the frame last taken. The flag is bit 5 (`kFlagRestart`) of w2 in the frame record and in every map record of the frame.

## Building and testing

| Target | Result |
|---|---|
| `make model-lib` | `build/model/libbvm_model.a` |
| `make model-tools` | `build/model/bvm_model`, `bvm_gen`, `bvm_dump` |
| `make model-test` | runs `build/model/model_test`, which ends with `N passed, N failed` |
| `make model-test-mutants` | builds each model mutant and requires the hand-worked tests to fail on it |

The rules are in `mk/model_cpp.mk` and use `g++ -std=c++17 -O2 -Wall -Wextra -Werror`. To run a single unit test, pass its name, for example `build/model/model_test end_of_range_rule`.

The unit tests compare each stage with values worked out by hand: decimation at the frame edges and at the rounding point, the row-0 overwrite and row-15 subtract of a column histogram, the window reload at column 0, sliding minimum and maximum, the range guard at spans 31 and 32, the end-of-range rule, Sobel, visibility rounding and saturation, the percentile on a hand-made histogram, a block map with a partial last block, both record formats word for word, the commit at the frame barrier, frame errors and drops, clearing `CONTROL.enable` inside a frame and from two cycles before to two cycles after the commit swap, the table fill and `STATUS` bit 10, table reads of missing scales, and record drops on a short `res_space`. For release 2.0 they cover each restart cause alone, the restart bit on a taken and on a dropped start, a count that saturates at 255 and holds, a count that falls to 0 on a frame below T, max_vis at T - 1, T and 255, T = 0 on every block of every scale (rows of scale 4 with no centre included), counts of scales that are built but not enabled, P2 with q2 equal to q, below q, 0 and 65,535, S2 over the enabled scales, and `PERCENTILE2` and `PERSIST_THRESHOLD` as shadowed registers. Their expected values come from two hand-worked frames. One is a field of 300 with a single 304, whose block has max_vis 232 and whose histogram holds 1 centre at 232 and 224 at 1. The other has columns of 300 and 304 in turn, which split the centres equally between 125 and 124.

The tests also expand every case in `tests/cases/`, check its expectations, read frames back through the `file` generator from a case file beside them and through `bvm_gen`, compare `tools/contrast_table.py` and the stepped table with the model's default table in all 1024 entries, check the fill length, and run the three tools end to end.

`make model-test-mutants` plants six faults, one at a time, in a copy of `algorithm.cpp` or `block.cpp`: no end-of-range rule for k = 4, the sum of the steps in place of their maximum, a count that wraps instead of saturating, a discard that keeps the chain, P2 taken at q instead of q2, and a dropped start that keeps the chain. It ends with `N passed, M failed`, where a mutant passes when the tests catch it.

## Tools

`bvm_gen` writes frames of synthetic content. You can give it a case file or a generator with its options.

```
build/model/bvm_gen --case tests/cases/review_400_433.case -o frames.raw
build/model/bvm_gen --generator dither --seed 3 --width 480 --height 270 --frames 4 --option low=300 -o frames.raw
build/model/bvm_gen --list
```

To build a sequence of different contents, add `--append`, which keeps the frames already in the output file.

```
build/model/bvm_gen --generator flat --option code=300 --frames 2 -o chain.raw
build/model/bvm_gen --generator ramp --option low=200 --option high=215 --frames 2 --append -o chain.raw
```

`bvm_model` scores raw frames with a parameter file (or a case file) and writes the records as the block sends them. The frames of one file form one persistence chain. The first frame is always restarted, because it follows the parameter commit. `--restart LIST` sets the pixel port's restart bit on the frames whose indices the comma-separated list gives, and a case file's `restart` key does the same when you leave the option out. With `--dump` it also prints the records. `--scales-built MASK` sets the scales of the build (default 1), `--compute-all` scores every scale, and `--space WORDS` sets a constant `res_space` so that you can see which records are dropped.

```
build/model/bvm_model --params frame.params --frames chain.raw --restart 2 -o records.bin --dump
build/model/bvm_dump records.bin
```

`--identity FILE` takes, in place of `--restart`, one line a frame with the frame number, generation, attempt, slot and restart bit of a frame record the block sent. The model writes the first four into the header words of that frame's records instead of its own frame count and generation, and takes the restart bit as the pixel port's, so the clip sign-off can compare its records with the block's word for word. The arithmetic reads none of these fields, so their agreement proves nothing.

In a program, `score_frames(frames, params, options)` does the same, with `RunOptions::restart` holding one restart bit per frame or left empty.

| Generator | Options | Content |
|---|---|---|
| `flat` | `code` | one code everywhere |
| `ramp` | `low`, `high`, `vertical` | quantized gradient, one step of code per `width / (high - low + 1)` columns |
| `dither` | `low`, `high`, `vertical` | smooth gradient with random dither, so it does not band |
| `noise` | `mean`, `amplitude` | uniform noise |
| `edges` | `low`, `high`, `period` | checkerboard of two codes with sharp edges |
| `split` | `left`, `right`, `column`, `dither` | two flat fields side by side, the left one optionally dithered by one code |
| `end_of_range` | `low`, `high` | 15 x 15 tiles in which every window holds 100 `low` and 125 `high` codes and each tile centre has a flat 3 x 3 of `high` |
| `mixed` | `low`, `high` | banded ramp, dithered ramp, noise and a sharp-edged box |
| `bands` | `low`, `codes`, `band`, `strips`, `vertical` | bands `codes` apart and `band` pixels wide from `low`; with `strips` four strips with steps of 1 to 4 codes |
| `tiles` | `low`, `span`, `c0` to `c8` | 15 x 15 tiles of nine 5 x 5 blocks, so every window holds each block once; the blocks default to the four lowest and four highest codes of a window spanning `span` codes from `low` |
| `file` | `path`, `first` | frame `first` + k of a raw frame file as frame k of the case, with `first` 0 by default; a relative `path` is taken from the case file's folder |

Every generator also takes `step`, which adds `step` codes per frame index. The `file` generator lets a case replay frames that were not generated, such as the frames that a clip sign-off keeps, and its `path` is the only option that is not a number. A frame beyond the end of the file, a file that is not a whole number of frames of the case's size and a code above 1023 are errors. Random content comes from a SplitMix64 generator seeded from the case, so a case gives the same frames on every machine.

## File formats

Raw frames are 10-bit codes stored as little-endian 16-bit words, `width x height` per frame, frames back to back. Record files are little-endian 32-bit words, records back to back. A parameter file has one `key = value` per line, and `#` starts a comment.

| Key | Meaning |
|---|---|
| `width`, `height` | scale-0 frame size, which must be a legal format |
| `scale_enable` | `SCALE_ENABLE` mask |
| `percentile` | q |
| `percentile2` | q2 |
| `persist_threshold` | T |
| `grad_threshold`, `grad_thresholdS` | threshold for every scale, or for scale S |
| `scale_weight`, `scale_weightS` | weight for every scale, or for scale S |
| `decim_hK`, `decim_vK` | four comma-separated taps of stage K |
| `decim_shift`, `decim_shiftK` | shift of every stage, or of stage K |
| `contrast`, `contrastS` | `default`, `constant:N`, or a file of 1024 numbers |

A case file in `tests/cases/` holds `generator`, `seed`, `width`, `height` and `frames`, the generator's options, any parameter keys, an optional `restart` list of frame indices, and expectations of the form `expect.KEY = VALUE`. The keys `scored0`, `masked0`, `percentile0`, `map_max0` and `score` are checked against every frame of the case, both by the unit tests and, for the cases that the block testbench runs with their expectations (the range-guard, step-band and code-end cases among them), by the block testbench against the RTL's records. The unit tests also read `percentileS`, `scoredS`, `maskedS` and `map_maxS` of any scale S, `percentile2_S` and `score2`. A key of the form `expect.min.KEY = VALUE` is a lower bound, which the block testbench checks against the RTL's records.

## Choices where the interface is silent

The interface specification leaves the following behaviour open, and the model makes these choices. The block testbench compares each of these with the RTL. The last two rows, added for release 2.0, have not yet been compared with the RTL.

| Situation | Model behaviour |
|---|---|
| Read of a shadowed register | returns the shadow value |
| Refused `CONTRAST_DATA` write | `CONTRAST_ADDR` does not advance |
| `CONTRAST_DATA` read with scale 5 to 7 | reads the scale-0 table |
| `CONTRAST_DATA` read of a scale that is not built | returns 0 |
| Abort outside a frame | no counter changes |
| Pixel that breaks the line format | counted in `FORMAT_ERRORS` and `DROPPED_FRAMES`, not in `DROPPED_PIXELS` |
| Pixels with `CONTROL.enable` low | counted in `DROPPED_PIXELS`, a start of frame included |
| Clearing `CONTROL.enable` inside a frame | the frame is discarded and counted in `DROPPED_FRAMES` |
| Refused `CONTRAST_DATA` write during the table fill | refused at once, and the fill goes on |
| `STATUS[9]` (at barrier) | always 0, because the model has no drain time |
| Start of frame inside a frame | discards the frame, and the new frame is restarted |
| Counts of a scale that is built but not enabled | kept, although only a commit can enable the scale and that restarts the chain |
