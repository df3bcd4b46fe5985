# Trace buffer out of context

The trace buffer (`bvm_trace`) was placed and routed alone to check that it has room above `clk_core`. The target was 67 MHz, a third above 50 MHz. Synthesis was Yosys 0.69 `synth_ecp5 -nowidelut` through `read_slang`. Place and route was nextpnr-ecp5 0.11 with `--85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 67`.

```
make trace-ooc TRACE_OOC_SEED=N      # N = 1 to 4, results in build/trace/ooc/seed-N
```

## Read bypass in the fabric

The first version passed easily, but Yosys had built logic around the memory's read port that the design does not need. It took 517 flip-flops, and the worst path of seed 1 ended in that logic:

```
Info:      logic  0.18  4.39 Source memory.0.5_DOB2_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  4.51 Source memory.0.5_DOB2_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk_core': 221.83 MHz (PASS at 67.00 MHz)
```

Yosys keeps the old-data result of a read that meets a write of the same address in the same cycle, and because the DP16KD does not promise it across ports, it registers the write and muxes it into the read data. The host never sees such a read, because TRACE_DATA is refused until the last write is a cycle old. The memory now carries `(* no_rw_check *)`, which drops the bypass. The unit testbench passed unchanged (22 passed, 0 failed).

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| Bypass built by Yosys | 221.83 | 221.68 | 205.42 | 211.95 | 535 | 517 | 8 |
| `no_rw_check` | 204.58 | 233.37 | 213.72 | 218.91 | 475 | 360 | 8 |

Figures are post-route fmax in MHz for `clk_core`. LUT4 is nextpnr's count, which counts each CCU2C as two (final: 415 logic and 60 carry LUTs). The lowest seed leaves three times the target. The worst path of the final version, seed 1, runs from `done` into the enables of the read data registers:

```
Info:   clk-to-q  0.40  0.40 Source done_TRELLIS_FF_Q.Q
Info: 1.29 ns logic, 3.59 ns routing
Info: Max frequency for clock 'clk_core': 204.58 MHz (PASS at 67.00 MHz)
```

## Against the estimate

The requirements give 3,000 LUTs and 16 EBR for the USB host bridge, registers and trace buffer together. The bridge and the register side took about 1,190 LUT4 in their own out-of-context runs, so with the trace buffer's 475 the unit comes to about 1,665. The 2048 x 72 memory maps to 8 DP16KD in 2048 x 9 mode, and with the 8 of the 4096 x 34 result FIFO the unit uses the 16 EBR of the estimate.

## Not checked

nextpnr printed no hold figures, so hold was not checked. Only `clk_core` exists in this run, and the debug port and APB inputs arrive from registers outside the unit, so the paths from the block's probe registers and from the APB master are timed only in the full design. The unit has not yet been placed and routed inside the full design.
