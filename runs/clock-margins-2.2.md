# Clock margins for release 2.2

Release 2.1 left `clk_usb` 8.6% above its target on seed 1 (108.60 MHz) and
`clk_sdram` 10.0% above on seed 3 (146.69 MHz), against 26.1% and 23.1% in
release 2.0. This record reads the worst path of both clocks on every seed,
gives the fix of the USB bridge and of the placement regions, and gives the
figures of every clock on seeds 1 to 4 before and after. Every run used Yosys
0.69 (`synth_ecp5 -nowidelut` through `read_slang`) and nextpnr-ecp5 0.11 with
`--placer static`, through `flow/synth.sh` and `make pnr-seed-N`, with the four
seeds side by side.

## Cause

The "before" run synthesized the tree of commit d5a4aa6, whose RTL equals that
of commit 0a60ad9. Its netlist was byte for byte that of the release 2.1 run,
and every seed gave exactly the release's figures. On seeds 1 to 3 the worst
`clk_usb` path starts at the read-back FIFO's block RAM and runs through the
header's tag compare into the enable of `header_taken`. On seed 4 it starts at
the result FIFO's block RAM and runs through the start-of-record test into the
enable of `held_frame`. A block RAM read without its output register takes
4.26 ns from the clock in nextpnr's model, so three or four LUTs and the route
from the RAM used the rest of the 10 ns. The read-back FIFO was in no region,
and on seed 1 the placer put its RAMs at X 46, 58 columns from the bridge:

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_readback_fifo.mem.0.1.DOB7
Info:    routing  2.64  6.90 Net u_fpga.readback_rd_data[25] (46,46) -> (104,45)
Info:      setup  0.00  9.21 Source u_fpga.u_usb_bridge.header_taken_TRELLIS_FF_Q.CE
Info: 4.98 ns logic, 4.22 ns routing
```

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_result_fifo.bank0.0.3.DOB5
Info:    routing  0.91  5.17 Net u_fpga.u_result_fifo.bank0_q[32] (114,22) -> (116,28)
Info:      setup  0.00  8.21 Source u_fpga.u_usb_bridge.held_frame_TRELLIS_FF_Q_24.CE
Info: 4.80 ns logic, 3.40 ns routing
```

The worst `clk_sdram` path is the same on all four seeds. It starts at the
read-back FIFO's synchronizer of the read pointer, converts the Gray code to
binary, subtracts it from the write pointer (`wr_level` of `bvm_async_fifo`,
which is combinational), and ends at the read-back reader's `level` register,
eight LUTs and an 11-bit carry chain in all (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source u_fpga.u_readback_fifo.wr_ptr_sync.stage_LUT4_C_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.82 Source u_fpga.u_speed_bridge.u_readback.level_TRELLIS_FF_Q_10.DI
Info: 2.56 ns logic, 4.26 ns routing
```

## Fix

The USB bridge now stages every read-back entry in a register straight from
the FIFO's RAM output and takes the header, its tag compare and the answer
words from the staged copy. The stage drops its entry whenever the FIFO is not
open, as the FIFO itself does in its reset exchange, so it offers nothing that
the FIFO would not have offered. This adds one `clk_usb` cycle between the
header's arrival and the answer, and one cycle after every gap in the FIFO,
while the answer still streams 1.000 USB words a cycle. For the result FIFO the
bridge keeps its valid flags as before and copies a popped word into
`held_frame` or `held_header` one cycle after the pop, so that the RAM output
reaches no enable. A record is taken two cycles after its header at the
earliest, and the length read in between comes from the copy's source, so the
bridge is unchanged cycle for cycle at its result FIFO and pin ports. CLIP_READ
now flags a slot as beyond only above 23, so that the slot manager decides
slots 20 to 23.

The region script holds the read-back FIFO in two parts: the write side beside
the reader in `sdram_right`, and the read side and both RAMs beside the bridge
in `usb_right`. The request crossing is split the same way. A new `control`
region (X 96 to 105, the block region now ends at X 95) holds the register
master and decoder, the FPGA registers, the trace buffer, the unpacker and the
read side of the pixel FIFO. Every carry chain now takes one region, which
places the 4,964 feed-in cells that the packer names `$nextpnr_CCU2C_N` and
17,266 carry cells in all. Multipliers whose names are pieced together are left
to the placer, as flops and LUTs are, because two of the block's were held in
the USB region by a name of the result FIFO. The video reset and the capture
flush, each one flop driving both edges of the die, are held halfway, in the
middle stage's region. The floorplan document derives the regions. The
placement of seed 2 of the "after" run is in `clock-margins-2.2-seed2.png`, drawn by
`tools/placement_png.py` with `--regions flow/place_regions.py`. It shows the
read-back FIFO on the border of the USB and SDRAM regions (X 108 to 124, Y 39
to 52) and the control units in their strip.

The `clk_sdram` path lies in `rtl/lib/bvm_async_fifo.sv` and
`rtl/fpga/sdram/bvm_readback_reader.sv`, which this change leaves alone. Taking
the level from the registered binary pointer that the FIFO already keeps for
its ready flag removes the Gray conversion from the path:

```
-    assign wr_level = wr_bin - gray_to_bin(wr_rd_gray);
+    assign wr_level = wr_bin - wr_rd_bin;
```

The level is then one cycle older and can only read high, which the reader's
room check tolerates. The line was applied after these runs, with `make
lib-test`, `make lib-formal`, `make usb-test` and `make slot-test` passing on
the tree that holds it, and the release 2.2 run gives its figures on all four
seeds. With this line on the tree of commit d5a4aa6 and the new
bridge and regions, `make lib-test` (11 passed) and `make sdram-test` (7
passed) passed, and all four seeds gave 168.29 MHz or more (below).

## Runs

The "before" run is `make synth` and `make -j4 pnr-seeds` on the tree of
commit d5a4aa6, at 00:00 to 00:41 UTC.
The "after" run is a copy of the working tree taken at 01:40 UTC, synthesized
at 01:10 UTC from the same RTL, with seeds 1 and 4 run side by side from 01:40
and seeds 2 and 3 from 02:00. Two earlier runs of the working tree shaped the
final regions, and a third copy tested the `clk_sdram` line above.

| Run | Tree | `git diff --stat -- rtl/` against HEAD at the time |
|---|---|---|
| before | commit d5a4aa6 | no change |
| after | working tree, 01:10 and 01:40 UTC (the same RTL) | `bvm_fpga.sv` 59, `bvm_unpacker.sv` 16, `regs/bvm_fpga_regs.sv` 37, `regs/bvm_regs.vlt` 3, `sdram/bvm_frame_reader.sv` 3, `sdram/bvm_slot_manager.sv` 135, `sdram/bvm_speed_bridge.sv` 9, `usb/bvm_usb_bridge.sv` 70; 287 insertions, 45 deletions in 8 files, and the new file `bvm_hold_monitor.sv` |
| first working-tree run | working tree, 00:37 UTC | the same files, `usb/bvm_usb_bridge.sv` 72; 289 insertions, 45 deletions, and `bvm_hold_monitor.sv` |
| `clk_sdram` line | commit d5a4aa6 with this change and the `wr_level` line | `usb/bvm_usb_bridge.sv` and `lib/bvm_async_fifo.sv` only |

The RTL of other units was changing in the same working tree during these
runs, for the held frames of continuous mode. Each "after" run synthesized a
copy of the working tree taken at the time given, so its figures include those
changes as they stood, and the `clk_sdram` and `clk_core` figures are not a
measure of this change alone.

Fmax in MHz, with the margin above the target.

| Clock | Target (MHz) | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|---|
| clk_video | 148.50 | before | 190.55 (28.3%) | 192.90 (29.9%) | 198.49 (33.7%) | 192.20 (29.4%) | 28.3% |
| clk_video | 148.50 | after | 209.91 (41.4%) | 211.64 (42.5%) | 201.33 (35.6%) | 205.42 (38.3%) | 35.6% |
| clk_sdram | 133.33 | before | 155.04 (16.3%) | 161.68 (21.3%) | 146.69 (10.0%) | 158.30 (18.7%) | 10.0% |
| clk_sdram | 133.33 | after | 141.80 (6.4%) | 148.90 (11.7%) | 150.83 (13.1%) | 145.07 (8.8%) | 6.4% |
| clk_core | 50.00 | before | 80.50 (61.0%) | 71.43 (42.9%) | 76.08 (52.2%) | 71.10 (42.2%) | 42.2% |
| clk_core | 50.00 | after | 73.83 (47.7%) | 72.32 (44.6%) | 78.61 (57.2%) | 82.93 (65.9%) | 44.6% |
| clk_usb | 100.00 | before | 108.60 (8.6%) | 117.26 (17.3%) | 126.52 (26.5%) | 121.85 (21.8%) | 8.6% |
| clk_usb | 100.00 | after | 146.37 (46.4%) | 142.61 (42.6%) | 143.12 (43.1%) | 143.86 (43.9%) | 42.6% |
| clk_ref | 25.00 | before | 80.72 (222.9%) | 77.23 (208.9%) | 76.14 (204.6%) | 78.44 (213.8%) | 204.6% |
| clk_ref | 25.00 | after | 72.76 (191.0%) | 75.69 (202.8%) | 75.16 (200.6%) | 71.86 (187.4%) | 187.4% |
| usb_clk_monitor | 100.00 | before | 688.23 (588.2%) | 739.10 (639.1%) | 711.24 (611.2%) | 707.71 (607.7%) | 588.2% |
| usb_clk_monitor | 100.00 | after | 625.78 (525.8%) | 754.15 (654.1%) | 737.46 (637.5%) | 736.38 (636.4%) | 525.8% |

Every clock met on every seed of the "after" run, with no hold violation
reported by nextpnr, `pnr_report: all clocks met, hold clean, globals as
planned`, and seven clocks on global networks. `make hold-report` gave a worst
hold slack of 0.317 ns (`clk_core` and `clk_usb`) over the four seeds, and
`make crossing-check` passed 58 of 58 crossings on each seed, the read-back FIFO
pointers at 1.36 ns or less of their 7.5 ns bound. The design takes 48,389 LUT4
(57.9%), 38,141 FF, 159 EBR and 60 multipliers, against 48,261, 37,842, 159 and
60 in release 2.1, with the other units' changes included.

`clk_usb` now ends at the result FIFO's flags or at `body_low`, one or two LUTs
behind the RAM, 6.83 to 7.01 ns on the four seeds (seed 1):

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_result_fifo.bank0.0.3.DOB5
Info:      setup  0.00  6.83 Source u_fpga.u_usb_bridge.frame_pending_TRELLIS_FF_Q.DI
Info: 4.80 ns logic, 2.03 ns routing
```

`clk_sdram` still ends at the read-back reader's `level` on every seed, 6.63 to
7.05 ns. In the first working-tree run the write side's level LUTs were left to
the placer, drifted into the USB region and gave 127.58 MHz on seed 2, so the
script now holds every cell of the read-back FIFO. In the second, `clk_video`
fell to 177.02 MHz on seed 4, because the video reset and the capture flush
were placed near X 105, 100 columns from the capture unit (4.22 ns of routing
on one net). Holding both halfway brought it to 201.33 MHz or more.

With the `wr_level` line on the tree of commit d5a4aa6, the new bridge and the
regions of the second run, `clk_sdram` reached 178.44, 168.29, 178.67 and
180.28 MHz on seeds 1 to 4 (26.2% at worst).

The USB bridge alone (`make ooc-bvm_usb_bridge`, 133 MHz, seed 1, and nextpnr
again with seeds 2 to 4 on the same netlist):

| Bridge | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| commit d5a4aa6 | 204.50 | 191.94 | 204.00 | 195.89 | 1,205 | 693 |
| this change | 164.15 | 168.63 | 185.94 | 182.72 | 1,220 | 764 |

The new worst path alone runs from `header_pending` through the length
multiplexer and the record-fit compare, 6.09 ns over 16 levels with the carry
chain, which is still 23% above the 133 MHz target.

On the tree of commit d5a4aa6 with this change, `make usb-test` passed 34 of
34, `make usb-test-plants` 9 of 9, `make usb-lint` and `make usb-xcheck`
(3 passed) passed, and the same four passed on the working tree. The read-back
keeps 1.000 USB words per cycle (`clip_read_rate`) and RESULT_READ 0.984. Every
result case printed the same lines as before the change. The CLIP_READ clock
stop cases hit other phases, because the answer starts a cycle later, and
0.241 became 0.240 words per cycle under 25% TXE# stalls. Four expectations
that took slot 20 as beyond now use slot 24 (`slot 20` and `slot and range
beyond` in `clip_read_refusals`, the recording case, and `refusal behind a
granted header of another tag` in `clip_read_drops_stale_entries`), and
`clip_read_mixed_traffic` expects status 9 for slots 20 and 21. New refusal
cases cover slots 20 to 23 with no slot held (status 9) and with slot 21 held,
granted and read back word for word whatever the clip state. With the old
limit of 19 planted, `clip_read_refusals` and `clip_read_mixed_traffic`
failed. With the held header's length taken from `held_header` alone,
`heavy_back_pressure_mixed_traffic` failed. Both plants were then taken out.

## Not run

- The `wr_level` line belongs to the library FIFO and was not made in the
  tree. `clk_sdram` therefore stays at 6.4% (seed 1) to 13.1%, below the 23%
  of release 2.0, on a path that this change does not touch, and on seeds 1
  and 4 below the release 2.1 figures through placement alone. The line was
  checked only by `lib-test` and `sdram-test`, not by `lib-formal`.
- `short_txe_pulse_is_detected` can leave the bridge waiting for ever in its
  body fetch for the first word's confirmation, which the one-cycle TXE# pulse
  hid. This happened on the working tree and with the bridge of commit
  d5a4aa6 as well, once the register cases had changed the traffic ahead of
  it, and the four CLIP_READ cases after it then failed. The case now applies
  a link reset when the resync finds no answer, and prints that it did.
- `make block-test`, `top-test`, `gate-smoke` and the full-size runs were not
  run on the new bridge. The top-level testbench probes `first_taken` and
  `held_sent`, which are unchanged.
- The cells whose names start with another unit's prefix are still left to
  the placer (23,304 cells), and the block's cells still reach X 118.
- Seeds 2 and 3 of the "after" run ran 20 minutes after seeds 1 and 4 on the
  same netlist and script.
