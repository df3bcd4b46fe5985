# Capture unit out of context

The capture unit (`bvm_capture`) was placed and routed alone to check that `clk_video` has room above 148.5 MHz. The target was 198 MHz, a third above the video clock, so that the unit still closes once it sits in the full design. Synthesis was Yosys 0.69 `synth_ecp5 -nowidelut` with `read_slang -U SYNTHESIS`, because out of context there are no I/O cells to take the pin registers. Place and route was nextpnr-ecp5 0.11 with `--85k --package CABGA756 --speed 8 --out-of-context --freq 198`.

```
make capture-ooc CAPTURE_SEED=1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed N --freq 198 \
    --json build/capture/ooc/bvm_capture.json -l build/capture/ooc/seedN.log
```

## Without pipelining

For comparison, a variant of the unit was built in the build folder that matched 3FF 000 000 with full 10-bit compares on the cycle that used the result, decoded the protection bits in the same cycle, and counted samples, lines and the time-out with up-counters compared against the format inputs. It passed the unit test of that time (61 passed, 0 failed) but missed 198 MHz on every seed. Its worst path ran from the sample pipeline through the XYZ decode and the abort decision into the write-port enables:

```
Info:   clk-to-q  0.40  0.40 Source y_s7_TRELLIS_FF_Q_6.Q
...
Info:      setup  0.00  6.66 Source wr_ready_LUT4_D_2_Z_LUT4_C_Z_TRELLIS_FF_CE.CE
Info: 1.65 ns logic, 5.00 ns routing
ERROR: Max frequency for clock 'clk_video': 150.17 MHz (FAIL at 198.00 MHz)
```

## Pipelining

In the unit, the reserved codes are now flagged one stage after the pins, the preamble is matched one stage later, and the XYZ decode is registered, so the line logic receives ready-made EAV, SAV and error flags. The sample, line and time-out counters count down from a value prepared between frames (`width - 2`, `height - 2`, `2 x line_total - 1`), and the sign bit marks the last sample, the last line and the time-out, so no compare sits in front of the control logic. This put every seed above 198 MHz, with the abort decision as the new worst path (five LUT levels). The error is now registered one cycle before the abort acts on it, and the unit test still passed with this change (65 passed, 0 failed at that point).

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| Without pipelining | 162.02 | 152.70 | 159.77 | 150.17 | 302 | 274 |
| Pipelined detection, down-counters | 228.15 | 208.68 | 237.30 | 230.31 | 306 | 343 |
| Error registered before the abort | 242.42 | 242.95 | 255.56 | 245.40 | 310 | 348 |

Figures are fmax in MHz for `clk_video`. LUT4 counts a CCU2C as two, as nextpnr does (206 LUT4 and 52 CCU2C in the Yosys statistics of the last row). No block RAM is used.

The worst path is now the write port, from `wr_valid` through the overflow test into the `wr_data` enables:

```
Info:   clk-to-q  0.40  0.40 Source wr_valid_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  4.12 Source wr_data_TRELLIS_FF_Q_8.CE
Info: 1.12 ns logic, 3.01 ns routing
Info: Max frequency for clock 'clk_video': 242.42 MHz (PASS at 198.00 MHz)
```

## Clock monitor

`bvm_video_monitor` was run the same way on seed 1 with the stand-in `bvm_reset_sync` from the unit test. It takes 187 LUT4 and 114 FF. `clk_video` reached 451.47 MHz. `clk_ref` reached 78.38 MHz and nextpnr marks it as failing, but only because `--freq 198` applies to every clock and `clk_ref` runs at 25 MHz. The longest `clk_video` to `clk_ref` path, which bounds the skew of the Gray-coded count, was 1.12 ns against the 6.7 ns that the crossing allows.

## Against the estimate

The requirements give 1,200 LUTs and 2 EBR for capture and the luma packer. Capture and the clock monitor together take 497 LUT4 and no EBR. The 2 EBR are the 1024 x 36 capture FIFO, which is instantiated outside this unit and is not counted here.

## Not checked

The out-of-context run does not time paths from or to the ports. The path from the FIFO's full flag into `wr_ready` and the I/O register placement are therefore timed only in the full design. nextpnr printed no hold figures for these runs, so hold was not checked here. The monitor's crossing bound is from one seed and one placement.
