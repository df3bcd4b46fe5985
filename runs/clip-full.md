# Clip mode at 1920 x 1080

`make top-test-clip` runs the top-level case `clip_full_hd` on the full-size testbench of
`make top-test-full`. The receiver model sends 1920 x 1080 frames in 2200 x 1125 clocks at 60 Hz, the
block is built with all five scales (SCALE_ENABLE 0x1f), and the host writes MODE clip record with a
replay count of 2 in row 100 of the first frame. The next 20 frames are recorded while the first pass
replays them, and the second pass replays the stored clip. Every record is compared with the model.

The run was made from a copy of the tree of commit 39d15a8 (`git archive`) with the uncommitted changes of
the attempt and clip work applied: `bvm_slot_manager.sv`, `bvm_speed_bridge.sv`, the board-reset
synchronizer in `bvm_fpga.sv`, the SDRAM model counters, the bench accessors, `cases_clip.cpp` and
`mk/clip.mk`. The copy also holds one uncommitted hunk of `tb/top/bench.cpp` that only the gate-level build
compiles. The working tree itself did not build at that moment, because the score engine and the model were
being replaced, so that work is not in this run: the block is the one of 39d15a8. The build folder was
`build/clip/snap`.

## Result

```
    clip record entered: STORE_STATUS 0x00000112 (attempt 1, 0 slot(s) recorded, 0 pass(es)), first source frame 1
    clip complete: STORE_STATUS 0x00f40126 (attempt 1, 20 slot(s) recorded, 0 pass(es), complete), 7 clip frames at the block
    clip at 1920 x 1080: VIDEO_STATUS 0x100, VIDEO_ABORTS 0, FRAMES_CAPTURED 102, FRAMES_STORED 21, FRAMES_READ 40
    slots 0 to 19 hold source frames 1 to 20
    SDRAM: 253187 refreshes, 245759 of them while a frame was read, 0 violations; host: 240 records, 13788114 words
  figure sdram_data_occupancy record_with_replay 43.49 %
  figure sdram_busy_occupancy record_with_replay 46.15 %
  figure sdram_data_rate record_with_replay 231.9 MB/s, 62.3 % of 372 MB/s
  figure sdram_words record_with_replay written 13132800 read 5230120
  figure sdram_commands record_with_replay activates 136727 precharges 85663 refreshes 46918
  figure sdram_data_occupancy replay_only 12.37 %
  figure sdram_busy_occupancy replay_only 14.33 %
  figure sdram_data_rate replay_only 66.0 MB/s, 17.7 % of 372 MB/s
  figure spec_clip_budget 221.0 MB/s, 59.4 % of 372 MB/s, 41.4 % of the bus
  figure replay_core_cycles_per_frame mean 2094784 min 2094784 max 2094790 over 39 intervals
  figure replay_frames_per_s 23.87 target 20
  figure replay_first_to_last_pixel_max 2073599 core cycles
PASS clip_full_hd: 0 failure(s), 1709.22 ms simulated, 1976 s
1 passed, 0 failed
```

The clip completed in attempt 1 with slots 0 to 19 holding source frames 1 to 20, the first frame start
after the MODE write. All 40 clip frames reached the block whole, slots 0 to 19 twice in order, and all
240 records (a frame record and five map records per frame) matched the model. The first pass read 7 slots
while the recording ran. The `record_with_replay` window runs 316.7 ms, from the first replayed pixel at the
block to the end of the recording, and `replay_only` runs 1,358.7 ms from there to the end of the second
pass.

| Figure | Measured | Specification or derived |
|---|---|---|
| SDRAM data edges, recording with replay | 43.49% of the bus, 231.9 MB/s, 62.3% of 372 MB/s | 221 MB/s, 59.4% of 372 MB/s with reads at every third frame; 43.6% of the bus with reads at the block's full rate (SDRAM controller and speed bridge, Bandwidth) |
| SDRAM busy edges, recording with replay | 46.15% | |
| SDRAM data edges, replay alone | 12.37%, 66.0 MB/s | 12.5% for a reader at the block's full rate |
| Replay rate at the block, first pixel to first pixel | 2,094,784 core cycles, 23.87 frames/s | 20 frames/s |
| First to last pixel of a frame | 2,073,599 core cycles | 2,073,600 pixels at one a cycle |
| SDRAM timing violations | 0 | 0 |
| Wall time | 1,976 s (33 min) for 1,709 ms simulated | |

The data-edge share is above the specification's 59.4% of 372 MB/s because the reader runs at the block's
full rate (66 MB/s) rather than at every third frame (55 MB/s). The gap between busy and data edges, 2.7
points, is the command edges and the activate, precharge and refresh times that carry no data. It is well inside the 70%
efficiency that the specification assumes.

## Second run, working tree

Once the working tree built again, the same target was run from it with `BUILD=build/clip`: the tree of
commit 689afb1 with uncommitted changes, as it stood at 16:49, which included the score engine and model
being replaced and the USB bridge and asynchronous FIFO changes in progress. It passed with the same checks.

```
  figure sdram_data_occupancy record_with_replay 43.49 %
  figure sdram_busy_occupancy record_with_replay 46.15 %
  figure sdram_data_rate record_with_replay 231.9 MB/s, 62.3 % of 372 MB/s
  figure sdram_data_occupancy replay_only 12.37 %
  figure replay_core_cycles_per_frame mean 2094816 min 2094816 max 2094822 over 39 intervals
  figure replay_frames_per_s 23.87 target 20
PASS clip_full_hd: 0 failure(s), 1709.25 ms simulated, 1900 s
```

| Figure | 39d15a8 copy | 689afb1 working tree |
|---|---|---|
| Data edges, recording with replay | 43.49% | 43.49% |
| Busy edges, recording with replay | 46.15% | 46.15% |
| Replay, core cycles per frame | 2,094,784 | 2,094,816 |
| Replay rate | 23.87 frames/s | 23.87 frames/s |
| Records matched | 240 of 240 | 240 of 240 |
| Wall time | 1,976 s | 1,900 s |

## Not checked

The score engine was being replaced while these runs were made, so the replay rate and the records will be
measured again in the release run. The case runs one seed and one clip, with no fault, reset or mode change
during the recording, and its own checks (clip contents, replay order, the 20 frames/s bound) were not seen
to fail on a planted fault at full size. The attempt checks of the CI case
`clip_attempt_survives_resets` do fail on a manager copy that clears the attempt. The occupancy counts edges in the
SDRAM model with zero board delays. The case printed one more line, `overlap_core_cycles`, which counted
core cycles to the end of the run rather than over the window. It was removed after these runs and is not
quoted. The wall time was longer than the 15 to 25 minutes expected, with other builds and test runs on the
machine at the same time.
