# Release checks, first runs

These are the first runs of the release checks in `mk/release.mk` on the design as it stood while the
library and the core-level top were landing. Each check was also run once on a planted fault.

## Gate-level smoke test

`make gate-smoke` synthesizes `bvm_fpga` with `read_slang` and `synth_ecp5 -nowidelut`, writes the netlist
with `write_verilog -noattr`, and builds the top-level testbench on it with the installed ECP5 cell library
and the DP16KD and MULT18X18D models of `tb/gate/ecp5_models.sv`. The library declares DP16KD only as an
empty black box and has no MULT18X18D, so without these models every block RAM would read zero. The smoke
case then runs on the RTL and on the netlist, and the two host transcripts are compared.

The first netlist run failed 6 us into the case, before any frame:

```
FAIL at 6.008 us (core cycle 301): FT600: cycle 600: header 0x1000, expected op 1 tag 0x10
FAIL at 6.038 us (core cycle 302): FT600: cycle 603: word 0x63a5 with no command open
```

A monitor on the bridge's input register showed bits 1, 3, 4, 6, 10 and 11 of `data_in` and RXF# stuck
at 0. `bvm_io_in_reg` leaves the LSR of its TRELLIS_FF open on purpose, so that the flop can share the
IOLOGIC of a bidirectional pad, and the device ties an open LSR low. Verilator gives an open input port the
X-initial value, which `--x-initial unique` makes random per instance, so some flops sat in reset for good.
The same netlist in Icarus, where the open LSR is Z and never resets, read every register correctly. The
gate build now uses `--x-initial 0`. Every flop of the netlist starts from the cell model's own initial
value, so the option changes only open inputs.

| Run | Netlist | Verilator X-initial | Result |
|---|---|---|---|
| before | 7331 LUT4, 9732 FF, 50 DP16KD, 3 MULT18X18D | unique | 294,057 failures, no bring-up |
| after | 8078 LUT4, 10172 FF, 50 DP16KD, 3 MULT18X18D | 0 | 3 passed, 0 failed |

After the fix the netlist and the RTL delivered source frames 1, 4 and 7, each in 76,798 core cycles, and
the same three frame records (generation 1, slots 20, 21, 20, score 139). A second run on later RTL (8093
LUT4, 10194 FF) agreed again, with each frame taking 57,599 core cycles in both. The smoke case took 43 s on
the netlist and 4 s on the RTL. The Verilator build of the netlist takes about 2.5 minutes and the synthesis
about one minute.

Planted faults, `make gate-smoke-selftest`: a record the model never sent (`--plant record`) and a netlist
copy with the first LUT of the record writer inverted (`read_issue_LUT4_D`, INIT 0f03 to f0fc) both failed
the check, the second with every map record differing from the model.

## Four-state run

`make four-state` runs `tb/fourstate/fourstate_tb.sv` on the RTL in Icarus for 120 us after the board reset
and checks 17 control signals at every rising edge of the five clocks from 1 us after the release. Every
signal was known from 31 ns of simulated time on, and the three register reads over the FT600 returned
BLOCK_ID 0x42564D01 and FPGA_ID 0x42564D46. The run still fails, because the Gray-step assertion of
`bvm_record_fifo` reports an error at the first three `clk_core` edges after the release:

```
ERROR: rtl/lib/bvm_record_fifo.sv:147: bvm_record_fifo: published Gray pointer changes 2 bits
       Time: 2015100  Scope: fourstate_tb.dut.u_result_fifo
```

A probe at those edges read `board_rst` high and `pub_ptr`, `pub_end`, `pub_gray` and `pub_next` all zero,
so the error comes from Icarus evaluating `$countones` over the inline expression. A copy of the file with
the expression moved into a named wire gave no error. An earlier version of `bvm_reset_ctrl.sv` used
`inside`, which Icarus 13 refuses (`sorry: "inside" expressions not supported yet`). The runner rewrites such
lines in copies and reports the run as failed while it has to.

Planted faults: a copy of `bvm_fpga.sv` without the heartbeat reset left `led` unknown
(`fourstate: FAIL led is unknown at 3001297 ps`), and an unknown RXF# from the host spoiled the register
reads. Both were caught. The netlist was also run once through the same testbench in Icarus by hand, which
took 3.5 minutes and found no unknown control output. That run is not a make target.

## Coverage

`make coverage` merges the 15 CI cases of the top-level testbench with the 14 CI cases of the block
testbench in both wrapper views. A line counts as covered when every line and branch point on it was
reached, summed over instances. Files with no point (pure structure, and `bvm_top.sv`, which no testbench
builds) are listed and not counted.

| Run | Top-level cases | Block cases | Lines hit | Total | verilator_coverage |
|---|---|---|---|---|---|
| first | 10 passed, 5 failed | 28 passed | 2276 of 2431 | 93.6%, target failed | 92.00% |
| second | 15 passed | 28 passed | 2284 of 2425 | 94.2%, passed | 92.00% |

The lowest files in the second run were `bvm_sram_2p.sv` in both views (46.7%, where the port A write and
the same-address collision branches were never reached) and the USB bridge (78.7%).

## Not run

Place and route on four seeds, the bitstream and the full-size testbenches were not run here, so
`make release-report` was checked only on the synthetic runs of its self-test.
