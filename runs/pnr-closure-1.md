# Registered flags of the asynchronous FIFO

The release run of 31eacd2 missed clk_video on seed 1 by 0.089 ns. Its critical
path, read from `report.json` with `tools/pnr_report.py`, started at a reset
warning synchronizer, ran through the capture FIFO's write hold and its
combinational `wr_ready` (X 59) and ended on the clock enables of the far capture
pipeline stage (X 27), 6.82 ns with 5.17 ns of routing. On clk_sdram the worst
paths of seeds 1 and 2 had the same shape on the pixel FIFO: its `wr_other_in_reset`
and its full compare on the synchronized read pointer reached the frame reader and
the slot manager through four to eight LUTs.

`bvm_async_fifo` now drives `wr_ready` and `rd_valid` from flops. Each handshake
synchronizer feeds one more flop, on which the FIFO acts, so the flag flops see
each change one cycle ahead. The write side converts the synchronized read pointer
into a register and raises ready only while at most the depth less two words are
stored, which keeps one word in reserve for the write of the current cycle. The
formal proof (`make lib-formal`) gained the check that a raised ready always has a
free slot, and it fails as expected with the reserve planted out
(`plant_no_slack`, assertion at step 30). The unit test's drain check accepted a
lost last word only without a reset, although the write side may take words until
the other side's reset has crossed its synchronizers. It now applies the same rule
as its gap check.

The tree of commit 39d15a8 with this change, and with the changes then in progress
in other units but without the new score engines, was synthesized (`make synth
BUILD=build/closure`, 40,877 LUT4, 127 EBR, 45 multipliers) and run on seeds 1 to 4
side by side (`make -j4 pnr-seeds`, nextpnr-ecp5 0.11, static placer, the capture
region only). Every clock met its target on every seed, with no hold violation,
and `make crossing-check` passed 48 of 48 crossings on each seed.

| Clock | Target | 31eacd2 seeds 1 / 2 / 3 / 4 | This run seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| clk_video | 148.50 | **146.56** / 160.54 / 184.30 / 152.44 | 161.52 / 177.34 / 166.44 / 171.03 |
| clk_sdram | 133.33 | 159.44 / 163.99 / 152.39 / 171.47 | 152.39 / 157.31 / 165.43 / 160.82 |
| clk_core | 50.00 | 72.29 / 73.72 / 69.75 / 70.77 | 72.50 / 72.46 / 75.28 / 66.60 |
| clk_usb | 100.00 | 129.67 / 139.65 / 125.66 / 137.19 | 133.40 / 140.63 / 138.18 / 137.12 |
| clk_ref | 25.00 | 80.31 / 79.31 / 75.94 / 80.15 | 73.59 / 73.71 / 73.80 / 77.80 |

The worst clk_video margin rose from -1.3% to 8.8%. The critical paths that
remain are what the next run addresses:

```
  posedge clk_video           5.847 ns, logic 2.195 ns, routing 3.652 ns, 10 LUT levels
    from u_fpga.u_capture_fifo.wr_ptr_sync.stage_TRELLIS_FF_Q_5.Q (X 73 Y 85)
  posedge clk_sdram           6.562 ns, logic 1.835 ns, routing 4.727 ns, 8 LUT levels
    from u_fpga.u_speed_bridge.u_writer.head_tag_TRELLIS_FF_Q_3.Q (X 81 Y 83)
    to   u_fpga.u_speed_bridge.u_writer.fill_index_TRELLIS_FF_Q_4.DI (X 93 Y 84)
  posedge clk_video           5.639 ns, logic 2.063 ns, routing 3.576 ns, 33 LUT levels
    from u_fpga.u_video_reset_sync.stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q (X 24 Y 85)
    to   u_fpga.video_aborts_TRELLIS_FF_Q.DI (X 82 Y 79)
```

The first (seeds 1, 3 and 4, and the pixel FIFO's on clk_sdram of seeds 2 and 4)
is the new pointer register itself: the Gray-to-binary conversion was written as a
chain and mapped to ten LUT levels. It is now folded by doubling shifts. The second
is the speed bridge spread over 12 to 22 columns in the middle of the die, which
the SDRAM region of the next run takes up. The third (seed 2) runs from the video
reset synchronizer through the abort count's carry chain, 58 columns away. The
abort is now registered before it is counted.

The synchronizer outputs were then listed with `tools/pnr_report.py --netlist` (the
LUT levels behind each one and its farthest endpoint). Besides the two above, the
result FIFO's write side reached into the block: its combinational `wr_ready`
and `wr_space` come from the synchronized read pointer, and on seed 2 the clk_core
critical path ran from there through 24 LUT levels into the record writer (13.80
ns, X 111 to X 63). `bvm_record_fifo` now registers both from the pointer of the
cycle before. Ready keeps four slots in reserve and space reports six fewer, so a
record that fits never sees ready fall, and the unit test fails with the space
reserve planted down to one slot (`lib-test-planted`). The bundles, snapshots and
reset warnings drive one LUT each into nearby enables (17 to 30 tiles) and stay as
they are. The result FIFO's read side reaches its RAMs through four LUT levels at
clk_usb (32 tiles), which has 33% margin or more on every seed, and also stays.

Not checked in this run: hold slack as a figure (nextpnr reports only that no
path violates hold), and the I/O paths, which nextpnr does not time.
