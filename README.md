# vilaine-bvm

The pre-silicon FPGA prototype of a transcoder chip's banding-visibility block, on an
LFE5U-85F (speed grade 8, CABGA756). It captures a live 1080p60 BT.1120 feed, keeps
the luma, stores frames in a 512 Mbit SDR SDRAM and scores every third frame in the
block at 50 MHz, 20 frames a second. Scores and per-block maps reach the host over a
16-bit FT600-style synchronous FIFO, and every one of them must match the fixed-point
model in `model/` bit for bit. The block RTL in `rtl/block/` is written in ASIC style
and is the silicon source. Its SRAMs, clock gates, clock divider and synchronizers sit
behind technology wrappers, with an FPGA view in `rtl/wrap/fpga/` and a silicon view
in `rtl/wrap/asic/`.

This version builds the whole prototype: capture, the speed bridge in continuous and
clip modes, the block with all five scales and their decimators, the USB bridge with
the registers, and the trace buffer.

## Layout

| Folder | Contents |
|---|---|
| `rtl/block/` | the block, ASIC style |
| `rtl/wrap/` | technology wrappers, FPGA and silicon views |
| `rtl/lib/` | synchronizers, asynchronous FIFOs, record FIFO, handshakes, reset control |
| `rtl/fpga/` | capture, SDRAM controller and speed bridge, USB bridge, registers, `bvm_fpga` (core level) and `bvm_top` (pins) |
| `constr/` | the LPF |
| `model/` | the C++17 fixed-point model and its tools; `model/proto/` the Murphi frame-store model |
| `tb/` | testbenches: `tb/unit/`, `tb/block/`, `tb/top/`, bus-functional models in `tb/bfm/` |
| `flow/`, `tools/` | Yosys and nextpnr scripts, constraints and report checks, planted-bug tool |
| `host/` | the host tool and library (Python) |
| `doc/` | specification, interface, design review and the other documents |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | inputs the project writes, including the planted-bug table |

## Build and test

The suite needs the tools of the chip machine image (Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 with ecppack, Verilator 5.046, Icarus 13, sby) and g++ and
python3. The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the design, runs the model's unit tests, the library, capture, slot
manager, SDRAM and USB unit tests, the host tool's tests, the block testbench in
both wrapper views, the top-level testbench on short frames, synthesizes the whole
design, packs it for the device, checks the constraints and runs the planted-bug
table. Outputs go under `build/`.

The full-size runs are outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size run below, from a clean checkout |
| `make top-test-full` | 1920 x 1080 through capture, SDRAM and block, two processed frames, bit-exact |
| `make block-test-full` | a 1920 x 1080 frame through the block in both wrapper views |
| `make pnr-seeds` | place and route on seeds 1 to 4 (`make -j4` runs them side by side) |
| `make model` | the Murphi frame-store model (needs Debian's rumur) |
| `make bitstream` | the bitstream of the committed seed |

## Targets

Each figure names the run record that holds it and the commit whose tree the run
used. The release runs were made from clean clones (`runs/release-31eacd2.md` for
the five-scale design, `runs/release-b0c05ba.md` for the scale-0 design before it).

| Target | Required | Figure | Run | Commit |
|---|---|---|---|---|
| Scored rate at 1080p60 | 20 frames/s, every third frame | 20 frames/s scored with five scales, bit-exact; 2,078,918 core cycles from first pixel to first record, 24.05 frames/s of capacity at 50 MHz | `runs/release-31eacd2.md` | 31eacd2 |
| Scores and maps bit for bit with the model | every record | every record of every CI case and of the 1080p run matched | `make top-test` (24 passed), `make block-test` (14 passed a view), `runs/release-b0c05ba.md` | a9e7054, b0c05ba |
| Both wrapper views agree | identical | identical transcripts in every block case and at 1920 x 1080 with five scales | `make block-test`, `runs/release-31eacd2.md` | 31eacd2 |
| clk_video | 148.5 MHz on the committed seed and one other, hold met | 146.56 (missed), 160.54, 184.30, 152.44 MHz on seeds 1 to 4, committed seed 2, no hold violation | `runs/release-31eacd2.md` | 31eacd2 |
| clk_sdram | 133.33 MHz | 159.44, 163.99, 152.39, 171.47 MHz | `runs/release-31eacd2.md` | 31eacd2 |
| clk_core | 50 MHz | 72.29, 73.72, 69.75, 70.77 MHz | `runs/release-31eacd2.md` | 31eacd2 |
| clk_usb | 100 MHz | 129.67, 139.65, 125.66, 137.19 MHz | `runs/release-31eacd2.md` | 31eacd2 |
| clk_ref | 25 MHz | 80.31, 79.31, 75.94, 80.15 MHz | `runs/release-31eacd2.md` | 31eacd2 |
| Global clock networks | every clock on one | six clocks on globals 0 to 5 on every seed | `runs/release-31eacd2.md` | 31eacd2 |
| Bitstream | packs | 1,246,659 bytes from seed 2 | `runs/release-31eacd2.md` | 31eacd2 |
| Capture alone, a third above its clock | 198 MHz | 242.42 to 255.56 MHz on four seeds | `runs/ooc-capture.md` | 0097798 |
| Block (five scales) alone, a third above its clock | 67 MHz | 78.31 MHz | `runs/ooc-block.md` | 89e1961 |
| Speed bridge alone | 177 MHz | 192.60 to 195.69 MHz on four seeds | `runs/ooc-sdram.md` | 1b04eb6 |
| USB bridge alone | 133 MHz | 181.00 to 212.68 MHz on four seeds | `runs/ooc-usb.md` | e97e625 |
| Trace buffer alone | 67 MHz | 204.58 to 233.37 MHz on four seeds | `runs/ooc-trace.md` | cd79d79 |
| I/O | about 115, video on 1.8 V banks, SDRAM and USB on the right | 114 ports; the constraints check passes against the pin table and the Trellis database | `make constraints-check` | 9949d8c |
| SDRAM bandwidth, clip record with replay | about 60% of 372 MB/s | 40.6% of data-bus cycles measured, 43.6% derived | `runs/ooc-sdram.md` | df08249 |
| Capture FIFO against the longest bus denial | about 35 words | 96 cycles (36 words) derived, 1 word peak measured behind the writer's buffer | `doc/sdram.rst`, `runs/ooc-sdram.md` | df08249 |
| Lost clock or pulled cable | frame discarded and flagged, resume without host action | passes: clock_stop, clock_wrong_rate, receiver_lock_drop, sync_error, line_length | `make top-test` | a9e7054 |
| Frame-store protocol checked | ownership, order, clip rules, deadlock | 12,210,612 states, no error, liveness holds, five planted model bugs caught; every counterexample also a top-level case | `runs/model-frame-store.md`, `runs/release-b0c05ba.md` | b0c05ba |
| RTL line coverage | 90% | 94.7% of 2,637 RTL lines (top-level and block testbenches merged) | `runs/release-31eacd2.md` | 31eacd2 |
| Smoke test on the synthesized netlist | passes | **fails** with five scales on a harness check (the slot-manager probe is not in a netlist), although every record matched the model and the netlist and RTL transcripts agreed; passed on the scale-0 design (b0c05ba) | `runs/release-31eacd2.md` | 31eacd2 |
| No unknown control output after reset (Icarus) | none | none, 18 checks passed | `runs/release-31eacd2.md` | 31eacd2 |
| LUTs | about 48,000 (estimate) | 40,772 LUT4 | `runs/pnr-five-scales.md` | 89e1961 |
| Block RAM | about 137 (estimate) | 127 DP16KD | `runs/pnr-five-scales.md` | 89e1961 |
| Multipliers | about 92 (estimate) | 45 MULT18X18D | `runs/pnr-five-scales.md` | 89e1961 |
| CI time | about 20 minutes | 16 min 2 s for `.ci/run` on a fresh clone with an empty HOME | `.ci/run` | 31eacd2 |

## Known issues

Each item gives its reason. A target that is missed stays here until a run meets it.

1. The top-level case `usb_clock_loss_record_tail` fails and is kept outside CI. When
   the USB link is lost after the host has received 28 or more of the 42 words of a
   20-word record, the next record is lost too (a sequence gap of two), because the
   bridge has already taken that record's first words from the result FIFO and drops
   them with its link reset. The CI case `usb_clock_loss` cuts a record at 27 words
   or fewer, where only the cut record is lost. A first fix, which kept the taken
   words through the link reset, did not cure it and was put back.
2. `make gate-smoke` fails on the five-scale netlist: the top-level bench's probe of
   the slot manager's internal signals, added for the frame-store cases, finds no
   such signals in a flattened netlist. The records matched the model and the netlist
   and RTL transcripts agreed, but the check is failed until the probe is optional in
   the gate build. `make release-report` therefore fails on this run as well.
3. The block testbench never programs `DECIM_H`, `DECIM_V` or `DECIM_SHIFT`, so the
   model-exact runs cover the default filter only. The other settings are covered by
   the block smoke test against its own reference, and a reversed tap order passes
   `make block-test`.
4. On seed 1 of the release run, clk_video reached 146.56 MHz against 148.5 MHz
   (-0.089 ns). Seeds 2, 3 and 4 met every clock, so the committed seed was moved
   from 1 to 2 after that run. The path runs from the capture FIFO's write-side
   handshake flags through its combinational ready into the far pipeline stage's
   enables, placed 32 columns apart. Registering the FIFO's write ready is the fix
   that follows, and it is not made yet.
5. The five-scale design has small margins in the whole device: clk_video 3.1% and
   clk_sdram 4.4% above their targets on their worst seeds (Four seeds with five
   scales), against the third that every unit was given out of context.
6. A core-domain reset returns every block register to its reset value, because the
   block has one reset. Scoring resumes on the next whole frame without host action
   with the default parameters (1080p, default contrast table), but a host that uses
   other parameters must load them again.
7. After a core-domain reset, the first register access that reaches the block
   arrives about 8 core cycles after the reset ends, because the USB side learns of
   the release through a synchronizer. An access in the very first cycle after the
   reset is tested at block level only.
8. The I/O timing budgets are hand arithmetic. nextpnr does not time the paths into
   and out of the I/O cells and gives the global network no delay, and the receiver,
   SDRAM, FT600 and board figures are assumed, as marked in I/O timing. The PLL phase
   settings need a bench sweep.
9. nextpnr 0.11 prints no worst hold slack when no path violates hold, so hold is
   known only to have no violation.
10. The routed delays of the clock crossings have not been extracted, so the bounds
    in Clock crossings are not checked against a routed design.
11. The FT600 245-mode timing and the SDRAM timing figures are assumed typical values,
    not checked against a datasheet. No FT600 driver exists on this machine, so the
    host tool runs over files or pipes.
12. The frame-store model is reduced (a clip of 3 slots, attempts 1 to 3, replay
    counts 0 to 2) and leaves out frame numbers and SDRAM timing. After an SDRAM
    reset the recording attempt restarts at 1, so the host can see attempt 1 twice.
13. Verilator is two-state, so unknown values are checked only in the short Icarus
    four-state runs.
14. Capture raises no flag for an error outside a frame and does not check the
    chroma channel's timing codes.
15. Against the customer's estimates, pooling takes 8,172 LUTs against 3,500, because
    of the block-map accumulators, and the score engines 2,180 LUTs and 5 multipliers
    against 16,500 and 60, because the formula needs one product a pixel. The
    estimates are not targets and the design was neither padded nor cut.
16. The USB bridge's planted fault that removes the commit pointer from the refused
    word flag is not caught, because it behaves identically while TXE# stays high for
    two edges, which the design assumes.
17. In the top-level counterexample cases, a grant and an abort cannot be aimed at
    one cycle, so that case is reached about 13 lines apart, and the source frames
    are alike enough that the data check alone is weak for "read while written"; the
    slot-manager probe and the SDRAM read-back carry that check.
18. Records dropped for lack of room in the result FIFO leave no gap in the sequence
    numbers. They are counted in DROPPED_RECORDS and flagged in the frame record.
