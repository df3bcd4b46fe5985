# Release run of commit b0c05ba

The tree of commit b0c05ba was cloned afresh into an empty folder and run with
`make synth`, `make -j4 pnr-seeds` and then `make release`, which ran the Murphi
model, the full-size block and top-level testbenches, the four seeds (kept from the
first step, because their inputs' content was unchanged), the merged line coverage,
the smoke test on the synthesized netlist, the four-state run, the bitstream and the
release report. The design had the block with scale 0 only, and the trace buffer.
Every check passed. The release report:

```
check                                       result  figure
place and route, seed 1                     pass    worst setup slack 0.615 ns on clk_video, LUT4 13364/83640, EBR 58
place and route, seed 2                     pass    worst setup slack 0.769 ns on clk_video, LUT4 13364/83640, EBR 58
place and route, seed 3                     pass    worst setup slack 0.582 ns on clk_video, LUT4 13364/83640, EBR 58
place and route, seed 4                     pass    worst setup slack 0.676 ns on clk_video, LUT4 13364/83640, EBR 58
timing on the committed seed and one other  pass    met on seed(s) 1 2 3 4
bitstream                                   pass    build/flow/bvm_top.bit, 640090 bytes
full-size top-level testbench               pass    1 passed, 0 failed
processed frame rate                        pass    24.11 frames/s at 1920 x 1080
full-size block testbench, fpga view        pass    1 passed, 0 failed
full-size block testbench, asic view        pass    1 passed, 0 failed
line coverage                               pass    93.8% of 2543 RTL lines
gate-level smoke test                       pass    3 passed, 0 failed
four-state run                              pass    1 passed, 0 failed
results newer than rtl/ and constr/         pass    11 inputs checked
14 passed, 0 failed
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_video | 148.50 | 163.43 | 167.64 | 162.55 | 165.07 |
| clk_sdram | 133.33 | 152.91 | 164.15 | 167.11 | 166.25 |
| clk_core | 50.00 | 74.04 | 71.62 | 75.22 | 75.19 |
| clk_usb | 100.00 | 137.23 | 140.83 | 126.69 | 136.43 |
| clk_ref | 25.00 | 72.86 | 78.82 | 76.68 | 78.31 |

```
  LUT4               13364 / 83640    16.0%
  FF                 10510 / 83640    12.6%
  EBR DP16KD            58 / 208      27.9%
  MULT18X18D             3 / 156       1.9%
  DCC (globals)          6 / 56       10.7%
  IOLOGIC               91 / 224      40.6%
  routing clock net $glbnet$clk_sdram_pin using global 0
  routing clock net $glbnet$clk_ref using global 1
  routing clock net $glbnet$clk_usb using global 2
  routing clock net $glbnet$clk_video using global 3
  routing clock net $glbnet$clk_sdram using global 4
  routing clock net $glbnet$clk_core using global 5
```

The frame-store model found no error in 12,210,612 states (51 s), and each of its
five planted bugs was caught. The trace buffer added 8 block RAMs and about 700
LUT4 against the four-seed run before it, and clk_video's margin fell from 15% to
9.5% on its worst seed (162.55 MHz on seed 3). The placement of seed 1 is in
`release-b0c05ba-seed1.png`.

Not covered by this run: scales 1 to 4 and their decimators, which are not built;
the I/O paths, which nextpnr does not time (I/O timing gives their budgets); the
worst hold slack, which nextpnr 0.11 does not print when no path violates hold. The
bitstream was packed but not loaded into a device, since no board is used here.
