# Speed bridge in the whole design

An earlier place and route of the whole design (seed 1, nextpnr-ecp5 0.11,
`--85k --package CABGA756 --speed 8 --placer static`) gave `clk_sdram`
129.10 MHz against 133.33 MHz. Its critical path ran inside the slot manager,
from `u_speed_bridge.u_manager.mode_q` through the writer's and the reader's
stale flags, the replay slot and the pass count into `replay_done`, with 2.19 ns
of logic and 5.55 ns of routing (7.75 ns). That run is not repeated here, and the
other units have changed since, so only the `clk_sdram` figures and paths below
are compared with it.

## Cause and fix

The manager made its whole protocol step as one chain that began at the live
`mode` input and ended at the replay-count comparison, and the frame start was
decided at the end of the same chain. Out of context the bridge reached 172 MHz
to 183 MHz, but in the whole design the same cells were spread out, and routing
took 72% of the path. The manager now registers `mode` and `replay_count`, keeps
flags beside its counts, and decides a frame start one cycle later from registers
alone (Frame store protocol, Timing). The writer and reader buffers read X on a
same-address read and write, so Yosys adds no bypass after their block RAMs, and
the writer decodes the capture word's tag after its head register instead of
before it. The steps and their out-of-context figures are in the record "SDRAM
controller and speed bridge, out-of-context timing", section "Second pass".

## Runs

Each run is `make synth BUILD=build/bridgefix`, then
`flow/pnr.sh build/bridgefix/flow/bvm_top.json build/bridgefix/flow/seed-1 1` and
`python3 tools/pnr_report.py` on its log and report, on the working tree of the
time. Other engineers were changing other units between the runs.

| Run | `clk_sdram` | Slack at 133.33 MHz | Critical path of `clk_sdram` |
|---|---|---|---|
| earlier run, first-pass manager | 129.10 MHz | -0.25 ns | slot manager, `mode_q` to `replay_done` |
| manager deciding a start a cycle later | 163.29 MHz | 1.376 ns | capture FIFO block RAM, writer tag decode and head mux |
| manager final | 158.18 MHz | 1.178 ns | capture FIFO block RAM, writer tag decode and head mux |
| manager final, tags decoded after the head register | 166.47 MHz | 1.493 ns | pixel FIFO write side, outside the bridge |

The second and third runs ended on the same path, from the capture FIFO's block
RAM output through two LUTs of the writer's input stage:

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_capture_fifo.mem.0.1.DOB14
Info:      logic  0.18  5.40 Source u_fpga.u_speed_bridge.u_writer.cap_class_LUT4_Z_2.F
Info:      setup  0.00  6.32 Source u_fpga.u_speed_bridge.u_writer.head_class_TRELLIS_FF_Q_1.DI
Info: 4.62 ns logic, 1.70 ns routing
```

With the tag decoded after the head register, that path leaves only the head and
spare mux after the block RAM, and the worst `clk_sdram` path of the fourth run
lies in the write side of the pixel FIFO, with no cell of the speed bridge on it:

```
Info:   clk-to-q  0.40  0.40 Source u_fpga.u_pixel_fifo.wr_bin_TRELLIS_FF_Q_10.Q
Info: 1.84 ns logic, 4.17 ns routing
Info: Max frequency for clock '$glbnet$clk_sdram': 166.47 MHz (PASS at 133.33 MHz)
```

| Clock in the fourth run | Fmax | Target |
|---|---|---|
| `clk_sdram` | 166.47 MHz | 133.33 MHz |
| `clk_core` | 82.45 MHz | 50.00 MHz |
| `clk_usb` | 121.62 MHz | 100.00 MHz |
| `clk_video` | 159.92 MHz | 148.50 MHz |
| `clk_ref` | 78.55 MHz | 25.00 MHz |

The whole design used 12,758 LUT4, 10,052 flip-flops and 50 DP16KD in that run.

## Not checked

Only seed 1 was run, so the release rule of every clock on the committed seed and
one of three others is not shown here. The other clocks belong to other units and
were not judged (`clk_usb` failed 100 MHz in the second and third runs, and
`clk_video` failed 148.5 MHz in the second). Hold was reported clean by nextpnr in
every run. nextpnr lists only the worst path of each clock, so the margin of the
slot manager and of the capture FIFO to writer path in the fourth run is known
only to be above 166.47 MHz.
