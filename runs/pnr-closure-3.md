# Every clock met on four seeds with the new score engines

The tree of commit 028f484, which adds the score engines over code steps 1 to 4
(45,713 LUT4, 36,834 FF, 157 EBR, 60 multipliers), was run with the registered
FIFO flags, the registered record FIFO flags and abort count, the middle capture
pipeline stage and the regions of the floorplan, in which a flop or LUT is held
only when it is named after its own net (Regions for every interface, first two
attempts). Commands: `make synth BUILD=build/closure/r4`, then `make -j4
pnr-seeds BUILD=build/closure/r4` (nextpnr-ecp5 0.11, static placer, 52 minutes
for the four seeds side by side), `make crossing-check` and `make hold-report` on
the four routed seeds. Only comment lines of `flow/place_regions.py` and
`bvm_fpga.sv` were edited after this run.

Every clock met its target on every seed, no seed reported a hold violation,
`tools/pnr_report.py` passed every seed, and `make crossing-check` passed 49 of 49
crossings on each seed.

| Clock | Target | 31eacd2, worst seed | This run, seeds 1 / 2 / 3 / 4 | Worst margin |
|---|---|---|---|---|
| clk_video | 148.50 | 146.56 | 191.72 / 193.24 / 185.46 / 178.95 | 20.5% |
| clk_sdram | 133.33 | 152.39 | 180.67 / 178.48 / 171.79 / 171.73 | 28.8% |
| clk_core | 50.00 | 69.75 | 78.25 / 82.80 / 71.33 / 74.99 | 42.7% |
| clk_usb | 100.00 | 125.66 | 135.80 / 123.89 / 126.02 / 126.37 | 23.9% |
| clk_ref | 25.00 | 75.94 | 78.12 / 76.33 / 77.26 / 75.86 | 203% |

The committed seed 2 is the best seed on clk_video and clk_core and stays the
committed seed. Its placement is in `pnr-closure-3-seed2.png` (drawn by
`tools/placement_png.py` with the unit groups and region outlines of Floorplan,
Viewing a placement).

`make hold-report` (nextpnr's SDF of each routed design) passed 5 of 5 clocks on
each seed. The worst hold slack was 0.317 ns, on clk_sdram of seed 2 (the capture
FIFO's read pointer into its RAM address), and 0.359 ns on every other clock and
seed, the clock-to-out of one flop into the M input of the next.

## Critical paths read

```
  posedge clk_video           5.175 ns, logic 1.655 ns, routing 3.520 ns, 7 LUT levels
    from u_fpga.u_capture_fifo.wr_ptr_sync.stage_TRELLIS_FF_Q_9.Q (X 115 Y 80)
  posedge clk_sdram           5.603 ns, logic 4.443 ns, routing 1.160 ns, 1 LUT levels
    from u_fpga.u_capture_fifo.mem.0.1.DOB2 (X 118 Y 82)
    to   u_fpga.u_speed_bridge.u_writer.head_data_TRELLIS_FF_Q_20.DI (X 121 Y 84)
  posedge clk_usb             8.072 ns, logic 4.803 ns, routing 3.269 ns, 3 LUT levels
    from u_fpga.u_result_fifo.bank0.0.3.DOB5 (X 120 Y 22)
    to   u_fpga.u_usb_bridge.held_frame_TRELLIS_FF_Q_17.CE (X 114 Y 41)
```

On seed 2 the clk_video path is the capture FIFO's read pointer conversion, now
inside the SDRAM region and seven LUT levels deep although it is written as four
doubling XOR steps. On seeds 1, 3 and 4 it runs from `capture_flush`, which
flushes all three pipeline stages and so spans the die (4.0 ns of routing on seed
1), or from `rst_video` to the capture flops' resets (5.59 ns on seed 4, all of it
routing). The clk_sdram path is the capture FIFO's RAM output into the frame
writer, 4.26 ns of it the RAM's clock-to-out, so the SDRAM logic is now as compact
as the RAM allows. clk_usb is limited by the result FIFO's RAM output into the USB
bridge's frame register (4.80 ns clock-to-out), which the region did not change.

The synchronizer outputs with the farthest reach (`pnr_report.py --netlist`) are
now the video event toggles into the sticky flags of the FPGA registers at
clk_core (one LUT, up to 78 tiles, 20 ns period) and the result FIFO's read side
into its RAM enables at clk_usb (seven LUT levels, 23 tiles).

## Not run or not checked

The pixel FIFO, the unpacker, the register master, the FPGA registers and the
trace buffer are in no region. A registered copy of `capture_flush` per stage, an
output register in the capture FIFO's RAM and a registered read side of the result
FIFO would each lengthen a latency, and none was needed for these margins. The I/O
paths are not timed by nextpnr.
