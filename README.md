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

This version builds the whole data path with scale 0 of the block. Scales 1 to 4,
their decimators and the trace buffer are not built yet (see Known issues).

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

Each figure names the run record that holds it. Commit is the commit whose tree
the run used; the place-and-route runs of commit 4936859 were made on that tree
before it was committed.

| Target | Required | Figure | Run | Commit |
|---|---|---|---|---|
| Scored rate at 1080p60 | 20 frames/s, every third frame | 20 frames/s scored, bit-exact; 2,073,599 core cycles a frame, 24.1 frames/s of capacity at 50 MHz | `runs/top-full.md`, after the unpacker fix | 30b0064 |
| Scores and maps bit for bit with the model | every record | every record of every CI case and of the 1080p run matched | `make top-test` (15 passed), `make block-test` (14 passed a view), `runs/top-full.md` | 1b04eb6 |
| Both wrapper views agree | identical | identical transcripts in every block case | `make block-test` | 1b04eb6 |
| clk_video | 148.5 MHz, hold met | 173.37 and 168.89 MHz, no hold violation | `runs/pnr-full-design.md`, run 4, seeds 1 and 2 | 4936859 |
| clk_sdram | 133.33 MHz, hold met | 158.18 and 156.96 MHz (166.47 after the bridge retiming, seed 1) | `runs/pnr-full-design.md` run 4; `runs/pnr-sdram-fix.md` | 4936859, 1b04eb6 |
| clk_core | 50 MHz, hold met | 81.14 and 80.05 MHz | `runs/pnr-full-design.md`, run 4 | 4936859 |
| clk_usb | 100 MHz, hold met | 93.54 and 99.82 MHz, **missed** | `runs/pnr-full-design.md`, run 4 | 4936859 |
| Four seeds, all clocks met on the committed seed and one other | release | not run yet | | |
| Capture alone, a third above its clock | 198 MHz | 242.42 to 255.56 MHz on four seeds | `runs/ooc-capture.md` | 0097798 |
| Block (scale 0) alone, a third above its clock | 67 MHz | 99.79 MHz | `runs/ooc-block.md` | eba79f2 |
| Speed bridge alone | 177 MHz | 192.60 to 195.69 MHz on four seeds | `runs/ooc-sdram.md` | 1b04eb6 |
| USB bridge alone | 133 MHz | 139.00 to 147.69 MHz on four seeds | `runs/ooc-usb.md` | fb86d64 |
| Global clock networks | every clock on one | six clocks on globals 0 to 5 | `runs/pnr-full-design.md`, run 4 | 4936859 |
| I/O | about 115, video on 1.8 V banks, SDRAM and USB on the right | 114 ports; the constraints check passes against the pin table and the Trellis database | `make constraints-check` | 9949d8c |
| SDRAM bandwidth, clip record with replay | about 60% of 372 MB/s | 40.6% of data-bus cycles measured, 43.6% derived | `runs/ooc-sdram.md` | df08249 |
| Capture FIFO against the longest bus denial | about 35 words | 96 cycles (36 words) derived, 1 word peak measured behind the writer's buffer | `doc/sdram.rst`, `runs/ooc-sdram.md` | df08249 |
| Lost clock or pulled cable | frame discarded and flagged, resume without host action | passes: clock_stop, clock_wrong_rate, receiver_lock_drop, sync_error, line_length | `make top-test` | 1b04eb6 |
| Frame-store protocol checked | ownership, order, clip rules, deadlock | 12,210,612 states, no error, liveness holds, five planted model bugs caught | `runs/model-frame-store.md` | df08249 |
| RTL line coverage | 90% | 94.2% (top-level and block testbenches merged) | `runs/release-checks.md` | 3466e43 |
| Smoke test on the synthesized netlist | passes | three frames, identical to the RTL | `runs/release-checks.md` | 3466e43 |
| No unknown control output after reset (Icarus) | none | none, 54,820 clock edges | `make four-state` | b72ad10 |
| LUTs | about 48,000 (estimate) | 12,689 LUT4 with scale 0 only | `runs/pnr-full-design.md`, run 4 | 4936859 |
| Block RAM | about 137 (estimate) | 50 DP16KD with scale 0 only | `runs/pnr-full-design.md`, run 4 | 4936859 |
| Multipliers | about 92 (estimate) | 3 MULT18X18D with scale 0 only | `runs/pnr-full-design.md`, run 4 | 4936859 |
| Bitstream | packs | not made from the committed tree yet | | |

## Known issues

Each item gives its reason. A target that is missed stays here until a run meets it.

1. clk_usb misses 100 MHz in the whole design (93.54 and 99.82 MHz on seeds 1 and 2).
   Its critical path runs through about ten LUT levels of the USB bridge's bus state
   machine, which met 133 MHz out of context but not once placed beside the rest.
   The bridge is being restructured.
2. Scales 1 to 4 of the block and their decimators are not built. The block has
   scale 0 only (`SCALES_BUILT = 1`). The model computes all five scales, and the
   scale modules are parameterized and were simulated alone at every scale, but the
   records of this build carry zeros for scales 1 to 4. The LUT, block RAM and
   multiplier figures above are therefore far below the customer's estimates, which
   count all five scales.
3. The trace buffer is not built. Its registers at 0x8100 to 0x81FF return PSLVERR.
4. The release runs have not been made: four seeds from a clean checkout, the
   bitstream, and `make release-report`.
5. A core-domain reset returns every block register to its reset value, because the
   block has one reset. Scoring resumes on the next whole frame without host action
   with the default parameters (1080p, default contrast table), but a host that uses
   other parameters must load them again.
6. After a core-domain reset, the first register access that reaches the block
   arrives about 8 core cycles after the reset ends, because the USB side learns of
   the release through a synchronizer. An access in the very first cycle after the
   reset is tested at block level only.
7. The I/O timing budgets are hand arithmetic. nextpnr does not time the paths into
   and out of the I/O cells and gives the global network no delay, and the receiver,
   SDRAM, FT600 and board figures are assumed, as marked in I/O timing. The PLL phase
   settings need a bench sweep.
8. nextpnr 0.11 prints no worst hold slack when no path violates hold, so hold is
   known only to have no violation.
9. The routed delays of the clock crossings have not been extracted yet, so the
   bounds in Clock crossings are not checked against a routed design.
10. The FT600 245-mode timing and the SDRAM timing figures are assumed typical values,
    not checked against a datasheet. No FT600 driver exists on this machine, so the
    host tool runs over files or pipes.
11. The frame-store model is reduced (a clip of 3 slots, attempts 1 to 3, replay
    counts 0 to 2) and leaves out frame numbers and SDRAM timing. After an SDRAM
    reset the recording attempt restarts at 1, so the host can see attempt 1 twice.
12. Verilator is two-state, so unknown values are checked only in the short Icarus
    four-state run and in the block's own Icarus check.
13. Capture raises no flag for an error outside a frame and does not check the
    chroma channel's timing codes.
14. The pooling unit takes about twice its share of the customer's LUT estimate,
    because of the 30 block accumulators of the block map.
