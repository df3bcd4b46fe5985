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

This is release 2.4. It builds the whole prototype: capture, the speed bridge in
continuous and clip modes, the block with all five scales, their decimators and the
score engines over code steps 1 to 4, the USB bridge with the registers, the FT600
clock monitor and its late-beat check, and the trace buffer. Every pooling unit
reports a second percentile and keeps a temporal persistence count per block
(release 2.0), and the host can read a recorded clip back and sign it off against
the model (release 2.1). Against release 2.1 the host can hold one scored frame of
continuous mode at a time in a fourth ring slot, read it back while the ring runs
on and check its records against the model, so that a long continuous session is
signed off by sampling without stopping the scoring. The host tool's `session`
command does this, and a second Murphi model checks the hold. The USB bridge and
the placement regions were reworked to take back the clock margins (release 2.2).

Against release 2.2, release 2.3 adds board bring-up and link integrity. The capture clock and the SDRAM pin clock can be
stepped at run time through the PLLs' dynamic phase ports, capture counts timing
codes that fail their protection bits on both channels, and the SDRAM can be tested
from the host in a memory test mode. The host tool's `memtest` and `calibrate`
commands use them to find both phases on a new board and write a calibration file.
The host link is version 2 of the Host protocol: every command and register
response carries a check word, a resent register command is answered from a copy
and made once, the result stream is acknowledged so that no record is lost to a
link fault, and every wait of the bridge on the FT600 is bounded. `session` runs
for hours with a versioned log and fails on any gap, drop or mismatch.

Release 2.4 mends three faults of the FPGA side and adds no feature. A frame is
read with the format that it was stored in, so a VIDEO_FORMAT write while the
frame store works no longer stops the frame reader. CKE stays low for 2.25 us
after every SDRAM-domain reset, so that a pin clock step cut by the reset has
settled before the SDRAM leaves self-refresh. The core domain is warned of its
own reset, and the registers that survive a domain reset no longer take a torn
value when the reset asserts between two clock edges; `make reset-survivors`
finds every such register from the structure of the design and checks it against
an accepted list. The block RTL did not change. No netlist patch or ECO script
exists in the tree; every figure comes from a full place and route. Release
figures come from one run of `make release` on a clean clone of commit 0667675,
recorded in `runs/release-2.4.md`, where they were measured again.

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
python3. The test command, which CI runs through `.ci/run` with one job a core
and at most 16, is:

```
make -j$(nproc) --output-sync --no-print-directory test
```

Every prerequisite of `test` can run beside the others, and `--output-sync` keeps
the lines of each target together. A plain `make test` runs the same checks one
after another.

The suite lints the design, runs the model's unit tests and its mutants, the library,
capture, slot manager, SDRAM, USB, unpacker and hold monitor unit tests, the formal checks of the
library FIFOs, of the read-back request crossing and of the USB word confirmation,
the host tool's tests, the block testbench in both wrapper views, the top-level
testbench on short frames, the clip sign-off and two continuous sessions with held
frames at 240 x 240 through the top-level testbench (`make top-test-signoff`), the
planted-fault selftests of the routed-design checks and of the I/O budget script,
synthesizes the whole design, checks the registers that survive a domain
reset against their accepted list (Reset plan, Reset survivor check), packs it for the device, checks the constraints and
runs the planted-bug table. Outputs go under `build/`.

The full-size runs are outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size run below, from a clean checkout, then the release report (`make -j8 release` runs them side by side) |
| `make top-test-full` | 1920 x 1080 through capture, SDRAM and block, two processed frames, bit-exact |
| `make top-test-clip` | a 20-frame 1080p60 clip recorded with the replay running and replayed twice, bit-exact, with SDRAM occupancy and replay rate |
| `make top-test-signoff-full` | the host tool's clip sign-off at 1920 x 1080 through the top-level testbench's pipe transport: a 20-frame clip recorded, replayed, read back and compared with the model, with the read-back rate and the SDRAM occupancy beside the replay |
| `make top-test-session-full` | the host tool's continuous session at 1920 x 1080 through the pipe transport: three holds over at least nine scored frames, each held frame read back in requests of 65,536 words, every record checked by the testbench against the model |
| `make top-test-long` | a long continuous run at 240 x 240: a clean stretch in which persistence counts reach and hold 255, then random holds, read-backs, link cuts, video faults and domain resets, every record compared with the model |
| `make block-test-full` | a 1920 x 1080 frame through the block in both wrapper views |
| `make pnr-seeds` | place and route on seeds 1 to 4 (`make -j4` runs them side by side); `make pnr-release` runs them all and stops only on the committed seed |
| `make crossing-check`, `make hold-report` | routed delay of every clock crossing against its bound, and the worst hold slack per clock, from each seed's routed design |
| `make coverage` | line coverage of the top-level and block testbenches, merged |
| `make gate-smoke` | the top-level smoke case on the synthesized netlist, compared with the RTL |
| `make four-state`, `make pin-smoke` | four-state Icarus runs after reset: the core level, and `bvm_top` with its PLLs and I/O cells |
| `make model` | the three Murphi models, of the frame store, of the hold in continuous mode and of the memory test mode, each with its planted bugs (needs Debian's rumur) |
| `make top-test-finding20-continuous`, `make top-test-finding20-replay` | 1920 x 1080 in continuous mode and in clip replay with the host polling every 20 ms and 65,536-word read-backs between polls; no record may be dropped |
| `make top-test-soak-release` | the host tool's `session` for 300 scored frames at 240 x 240 under random FT600 clock stops, one-cycle TXE# pulses, link, core and board resets and video faults, its log compared with every record the block finished |
| `make top-test-calibrate-full` | the host tool's `calibrate` at 1920 x 1080 against SDRAM and capture windows that only the testbench knows, with the whole array tested at the chosen step |
| `make sdram-test-full-array` | the memory test engine over the whole 64 MB array in the speed bridge's unit testbench |
| `make bitstream` | the bitstream of the committed seed (2) |
| `make block-test-mutants` | planted faults in copies of the block RTL, each caught by a block case |
| `make block-growth` | the block synthesized with its hierarchy kept, from this tree and from release 1.2, and every unit's growth against the 10% limit |
| `make -j4 block-ooc-seeds` | the block alone out of context at 67 MHz on seeds 1 to 4 |
| `make usb-formal-proof` | unbounded PDR proofs of the USB word confirmation and of the pause harness, about four hours in pairs (CI runs the bounded checks and the seconds-long proof of the bus turnaround rules); the pause harness's transmit proof is undecided (known issue 4) |
| `make release-report` | the table of release figures, which fails on any missing, failed or stale result |

## Targets

Each figure names the run record that holds it and the commit whose tree the run
used. Release 2.4 is `runs/release-2.4.md`, one `make -j8 release` on a clean clone
of commit 0667675, release 2.3 is `runs/release-2.3.md` (commit a8b46e8), and release 2.2 is `runs/release-2.2.md` (commit 2f2bfe4). Figures that release 2.1 did not measure again name the earlier
run. CI figures are from `.ci/run` on a fresh clone of the commit named.

| Target | Required | Figure | Run | Commit |
|---|---|---|---|---|
| Scored rate at 1080p60 | 20 frames/s, every third frame | 20 frames/s scored with five scales, bit-exact; 24.05 frames/s of capacity at 50 MHz | `runs/release-2.2.md` | 2f2bfe4 |
| Clip mode at full size | 20 consecutive frames recorded and replayed, no frame lost | 20 frames in one attempt with the replay running, replayed twice, 240 records equal to the model, the second pass equal to the first in 20 of 20 frames; replay 23.87 frames/s at the block | `runs/release-2.2.md` | 2f2bfe4 |
| SDRAM bandwidth, clip record with replay | about 60% of 372 MB/s | 231.9 MB/s (62.3%); the reader ran at the block's full rate, where the specification's 221 MB/s assumes every third frame | `runs/release-2.2.md` | 2f2bfe4 |
| Clip sign-off on the board's data path | every record of a 20-frame 1080p clip matched against the model run on the frames read back, input and arithmetic faults told apart | met in simulation: `verdicts: agree 20` at 1920 x 1080 (13,824,000 words read back) and at 240 x 240; with one word corrupted on the block's read of slot 7 only, `agree 19, input mismatch 1` with the mismatch in slot 7 | `make top-test-signoff-full`, `runs/release-2.2.md`; `make top-test-signoff`, `runs/ci-hold.md` | 2f2bfe4, 45a6b8f |
| Sampled sign-off of continuous mode | a held frame read back while the ring runs on, its records checked against the model, no record dropped, at least three holds over nine scored frames at 1080p | met in simulation: the host tool's `session` through the pipe transport reported `holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0` at 1920 x 1080 over 10 scored frames, every held frame read back in requests of 65,536 words, the testbench comparing 66 records of 11 frames with the model and 0 records dropped; at 240 x 240 three holds agree, and one word corrupted on the block's read of the second marked frame gives `agree 2, input mismatch 1` | `make top-test-session-full`, `runs/release-2.2.md`; `make top-test-signoff`, `runs/ci-hold.md` | 2f2bfe4, 45a6b8f |
| Long continuous run | at least 300 scored frames at 240 x 240, persistence counts reaching and holding 255, random holds, read-backs, link cuts, video faults and domain resets, every record compared with the model | 412 frame records, 17 restarts, 8 blocks at 255 from the 270th frame record of the clean stretch; 22 holds: agree 15, not scored 5, lost 2, no mismatch | `make top-test-long`, `runs/release-2.2.md` | 2f2bfe4 |
| Held frames, design review 15 to 18 | the held slot read back with and without a clip, a level changed during a marked read, a cut marked frame not scored, the number served kept over an SDRAM-domain reset | met: top-level cases `finding15_readback_modes`, `finding16_level_changed_in_marked_read`, `finding17_core_reset_cuts_marked_frame`, `finding17_core_reset_in_barrier`, `finding18_sdram_reset_mid_readback`, `hold_three_in_a_row`, `hold_link_cut_mid_readback`; 19 slot manager `hold_` cases with 504,194 random cycles and 12 `cex_hold_` cases; the speed bridge hold run; 14 slot manager mutants, 10 speed bridge and 8 hold monitor plants caught | `make top-test` (60 passed), `make slot-test` (88 passed), `make slot-test-mutants` (26 of 26), `make sdram-test`, `make hold-test`, `runs/ci-hold.md` | 45a6b8f |
| Read-back rate and SDRAM use | the FT600's 200 MB/s beside the replay, 72% of 372 MB/s | 1.000 USB words per `clk_usb` cycle with the FT600 never stalling (unit case `clip_read_rate`), 200.0 MB/s beside continuous mode with 61.0% of bus cycles, and 200.0 MB/s with 55.9% beside continuous mode for a held frame (speed bridge unit testbench); at top level 0.279 SDRAM words per cycle under the host's 10% TXE# back-pressure, and 33.45% data occupancy beside the replay at that rate (known issue 30) | `make usb-test`, `make sdram-test`, `runs/release-2.2.md` | 6d73917, 45a6b8f, 2f2bfe4 |
| Read-back cut and reset cases (design review 12 and 13) | no padding, reissue from the first missing offset, no answer taken for another command | met: 80 link resets around chunk ends, 160 clock stops of 1 to 20 cycles, board resets, SDRAM-side resets in every phase of the request and 18 link resets in the request handshake at unit level; `finding12_` and `finding13_` cases at top level; the request crossing proved with free clocks | `make usb-test` (34 passed), `make lib-formal`, `make top-test` | 6d73917 |
| Capture writer's longest wait beside a read-back | one transfer plus one refresh (85 cycles derived) | 83 cycles beside continuous mode and whole-slot clip read-backs, 78 cycles beside a held 1080p frame read back at the FT600's rate | `make sdram-test`, `doc/sdram.rst`, `runs/ci-hold.md` | 6d73917, 45a6b8f |
| Scores and maps bit for bit with the model | every record | every record of every CI case, of the two 1080p frames, of the 1080p block runs, of the 1080p clip, of the 1080p clip sign-off and session and of the long continuous run matched, P2, S2 and the persistence maps included | `make top-test` (60 passed), `make block-test` (59 passed), `runs/release-2.2.md` | 45a6b8f, 2f2bfe4 |
| Second percentile and persistence | P2 per scale, S2, a count per block saturating at 255, restarted on every cause | block cases for each restart cause, saturation at 255, thresholds T - 1, T and 255, q2 at q, below it, 0 and 65535, model-exact in both views; top-level cases derive every frame's restart from the bench's own writes and compare it with each record's flag; at full size 40 clip frames and 2 continuous frames carry the derived flag; in the long continuous run counts reach 255 at top level and hold it | `make block-test`, `make top-test`, `runs/release-2.2.md` | 2f2bfe4 |
| Design review finding 11 (start dropped while disabled) | the chain restarts | block case dropped_restart_bit, top-level cases finding11_disabled_continuous_frame and finding11_disabled_pass_boundary pass; design copy block-dropped-start-kept caught by both top-level cases | `make block-test`, `make top-test`, `make top-test-mutants` (19 passed) | 6febd83 |
| Banding of 1 to 4 codes scores | non-zero percentile for 4-code bands at every level | `step_bands` and `code_ends` model-exact in both views, P_0 at least 1 for 4-code bands at codes 64, 488 and 912; mutants of the end-of-range rule for k = 4 and of the maximum caught | `make block-test`, `make block-test-mutants`, `make model-test-mutants` | 8adc785 |
| Both wrapper views agree | identical | identical transcripts in every block case and at 1920 x 1080 | `make block-test`, `runs/release-2.2.md` | 2f2bfe4 |
| USB link loss | only the record that was cut is lost, whatever the cut point | met: `usb_clock_runout` (the FT600 clock stopped while `clk_usb` runs on, eight cuts), `usb_clock_loss_record_tail`, `usb_glitch_records_short` and `usb_glitch_records_long` (stops of 3, 5 and 20 cycles around records), the unit cases over 146 link-reset cuts and 1,300 clock stops of 1 to 20 cycles, and the pin-level run lose only the cut record or send it again whole; a cut command is dropped and never misread (`usb_lock_loss_mid_command`, `usb_board_reset_mid_command`); stops of one or two FT600 cycles are a listed limit (known issue 1) | `make top-test`, `make usb-test`, `make usb-formal`, `runs/usb-link-glitch.md`, `runs/release-2.0.md` | 2be693c, b1bb657 |
| Format change while the frame store works (release 2.4) | the frame under read finished with its format or discarded, the next frames scored | met in simulation: `video_format_mid_read` scored 4 frames in the 6 ms after MODE 1; in `format_change_mid_frame` the frame stored across the writes reached the block whole at 240 x 240 and the first 288 x 256 record came 3,555 us after the writes (bound 3,869 us). Both failed on the RTL of release 2.3 | `make top-test` (72 passed), `runs/format-cke-reset-mends.md` | 9abd26e |
| CKE after an SDRAM-domain reset (release 2.4) | low for at least 2 us after the end of the reset | 2.288 us after a reset that cut a pin clock step (`sdram_reset_cuts_pin_step`), CKE then high for 26,669 cycles before PRE all; the 2 us are checked after every SDRAM-domain and board reset of every top-level case, which all failed on the RTL of release 2.3 (0.030 us) | `make top-test`, `runs/format-cke-reset-mends.md` | 9abd26e |
| Registers that survive a domain reset (release 2.4) | none loaded torn by a reset that asserts between two edges | `make reset-survivors` accepts each of its 151 flags with a guard (known issue 53); at every core reset of every top-level case the enables that the core's warning closes were low in the cycle of the assertion and the one before; `core_reset_at_record_start`, `core_reset_at_record_end` and `core_reset_mid_record` failed on the RTL of release 2.3 | `make reset-survivors`, `make top-test`, `runs/format-cke-reset-mends.md` | 9abd26e |
| Units of release 2.4 alone, a third above their clocks | USB bridge 133, speed bridge 178 MHz | USB bridge 170.47 MHz, 1,611 LUT4; speed bridge 189.97 MHz, 4,061 LUT4 (seed 1 each) | `runs/format-cke-reset-mends.md` | 9abd26e |
| clk_video | 148.5 MHz on the committed seed and one other, hold met | 200.60, 197.94, 208.46, 186.12 MHz on seeds 1 to 4, committed seed 2, 25.3% at worst (21.3% in release 2.3) | `runs/release-2.4.md`, `runs/release-2.3.md` | 0667675, a8b46e8 |
| clk_sdram | 133.33 MHz | 169.06, 166.28, 172.68, 163.93 MHz, 22.9% at worst (13.4% in release 2.3, 24.8% in release 2.2) | `runs/release-2.4.md`, `runs/release-2.3.md` | 0667675, a8b46e8 |
| clk_core | 50 MHz | 62.08, 63.44, 64.80, 65.01 MHz, 24.2% at worst (20.0% in release 2.3, 43.6% in release 2.2) | `runs/release-2.4.md`, `runs/release-2.3.md` | 0667675, a8b46e8 |
| clk_usb | 100 MHz | 138.26, 144.45, 146.78, 150.78 MHz, 38.3% at worst (48.2% in release 2.3) | `runs/release-2.4.md`, `runs/release-2.3.md` | 0667675, a8b46e8 |
| clk_ref | 25 MHz | 68.02, 70.99, 64.20, 71.26 MHz | `runs/release-2.4.md` | 0667675 |
| usb_clk_monitor (FT600 clock through a DCCA, monitor divider) | 100 MHz | 728.86, 632.11, 702.25, 740.74 MHz | `runs/release-2.4.md` | 0667675 |
| Hold | met on every clock | no violation on any seed; worst hold slack 0.317 ns (`clk_sdram` seed 1, `clk_usb` seeds 1 and 3), 0.359 ns or more elsewhere | `runs/release-2.4.md` | 0667675 |
| Clock crossings bounded in the routed delays | every crossing within its bound | 76 of 76 crossings on every seed, the core reset warning into `clk_core` among them | `runs/release-2.4.md` | 0667675 |
| Global clock networks | every clock on one | seven clocks on global networks on every seed; the FT600 clock pin `usb_clk` feeds only the USB PLL and the monitor's DCCA and stays off the global network | `runs/release-2.4.md` | 0667675 |
| Bitstream | packs | 1,532,205 bytes from seed 2 | `runs/release-2.4.md` | 0667675 |
| Capture alone, a third above its clock | 198 MHz | 242.42 to 255.56 MHz on four seeds | `runs/ooc-capture.md` | 0097798 |
| Block alone, a third above its clock | 67 MHz | 82.07, 85.26, 84.65, 86.35 MHz on seeds 1 to 4 with the second percentile and the persistence count | `runs/ooc-block-2.0.md` | 452fdba |
| Growth of every unit against release 1.2 | at most 10% in LUT4, FF, EBR and multipliers, no new block EBR | met: largest growth 7.0% (pooling units, 8,237 to 8,816 LUT4), register file 4.3% in FF, record writer 4.6% in LUT4, EBR 135 before and after, multipliers unchanged | `make block-growth` (29 passed), `runs/growth-2.0.md` | 452fdba |
| Speed bridge alone | 178 MHz | 194.86 MHz on seed 1 with the held frames (189.29 before); the slot manager alone 234.96 to 242.84 MHz on four seeds | `runs/ooc-hold.md` | working tree before 45a6b8f |
| USB bridge alone | 133 MHz | 164 to 186 MHz on four seeds with the staged read-back entries (192 to 205 before) | `runs/clock-margins-2.2.md` | working tree before 45a6b8f |
| FPGA registers, unpacker and hold monitor alone | 67 MHz | 595, 144.1 and 422 MHz on seed 1 with the hold registers, the hold CRC and the monitor | `runs/ooc-hold.md` | working tree before 45a6b8f |
| Trace buffer alone | 67 MHz | 204.58 to 233.37 MHz on four seeds | `runs/ooc-trace.md` | cd79d79 |
| I/O | about 115, video on 1.8 V banks, SDRAM and USB on the right | 114 ports; the constraints check passes against the pin table and the Trellis database | `make constraints-check` | 2be693c |
| I/O timing budgets | every interface budgeted, assumed figures marked | video, SDRAM and FT600 budgets recomputed from the database and the PLL settings, smallest margin 0.102 ns (video input hold), on assumed external figures | `make io-budget` (64 passed) | c8af07e |
| Capture FIFO against the longest bus denial | about 35 words | 96 cycles (36 words) derived, 1 word peak measured behind the writer's buffer | `doc/sdram.rst`, `runs/ooc-sdram.md` | df08249 |
| Lost clock or pulled cable | frame discarded and flagged, resume without host action | passes: clock_stop, clock_wrong_rate, receiver_lock_drop, sync_error, line_length | `make top-test` | 2be693c |
| Frame-store protocol checked | ownership, order, clip rules, deadlock, chain restart, read-back client, hold, memory test mode | frame-store model 3,288,908 states in 18 s, hold model 4,289,288 states in 18 s and memory test model 49,180 states, each within 300 s, no error, the 14, 14 and 11 planted model bugs caught | `runs/release-2.4.md` | 0667675 |
| RTL line coverage | 90% | 96.6% of 4,214 RTL lines (top-level and block testbenches merged) | `runs/release-2.4.md` | 0667675 |
| Smoke test on the synthesized netlist | passes | passes, netlist and RTL transcripts agree; the slot manager checks, the link reset count, the surviving write enables and the CKE check after an SDRAM-domain reset are left out in the gate build, whose netlist keeps none of their nets | `runs/release-2.4.md` | 0667675 |
| No unknown control output after reset (Icarus) | none | none at the core level and at the pins of `bvm_top`, with both PLL phases stepped | `runs/release-2.4.md` | 0667675 |
| LUTs | about 48,000 (estimate) | 51,950 LUT4 (51,855 in release 2.3) | `runs/release-2.4.md` | 0667675 |
| Block RAM | about 137 (estimate) | 167 DP16KD | `runs/release-2.4.md` | 0667675 |
| Multipliers | about 92 (estimate) | 60 MULT18X18D | `runs/release-2.4.md` | 0667675 |
| Run-time clock phases (release 2.3) | `clk_video` and `clk_sdram_pin` stepped from the host, a feedback output never stepped, the applied offset equal to the PLL's phase after any writes and board resets, SDRAM pin clock steps only in self-refresh | met in simulation: `phase-test` 24 passed (976 video and 1,225 SDRAM steps against the PLL model, writes while busy, board resets in mid-step), 13 of 13 plants caught; pin-level run steps both phases across their wrap with no unknown at the pins, the SDRAM stepped 6 times, all in self-refresh | `make phase-test`, `make pin-smoke` | 1e25b82 |
| Capture code counters and clock-step discard (release 2.3) | protection-bit errors counted exactly on both channels, chroma never discarding, a frame touched by a capture clock step discarded and flagged | met at unit level: `capture-test` 109 passed, 6 of 6 mutations caught; at top level a step across a mode change discards nothing and the next frame is scored with its chain restarted | `make capture-test`, `make top-test` | 1e25b82, e1af684 |
| SDRAM memory test (release 2.3) | every planted DQ, address, bank, DQM and cell fault found and named, a clean array passing, refresh intervals held, the full 64 MB array once at full size | met in simulation: 111 faults planted one at a time all named (128 checks passed), 9 of 9 memory test plants caught; full array 0 errors in 69,314,705 cycles (520 ms simulated), in the release run 0 errors, 519.9 ms simulated, 53 s wall | `make sdram-test`, `make sdram-test-full-array`, `runs/full-size-2.3.md`, `runs/release-2.4.md` | 0359c3c, working tree before 440b880, 0667675 |
| Memory test mode entry (design review 23, 24) | no test command before the writer's and reader's ends, hold lost, clip invalid, chain restarted on leaving; a stray mode register set at a failing step not spoiling later steps | met: speed bridge entry cases 78 passed, top-level cases `memtest_entry_mid_write`, `memtest_entry_mid_read`, `memtest_entry_marked_grant`, `memtest_entry_replay_readback`; memory test model 49,180 states with 11 planted bugs caught | `make sdram-test`, `make top-test`, `make model`, `runs/model-2.3.md` | 440b880, e1af684, da45998 |
| Calibration (release 2.3) | a step within one step of each window's centre, at 240 x 240 in CI and at 1920 x 1080; a window narrower than the minimum failing and restoring the build-time phases | met in simulation: in the release run at 1920 x 1080 SDRAM step 15 and video step 30 at centres 15 and 30 (windows of 13 and 14 steps), with a stray CAS-latency-2 mode register taken at one failing step; at 240 x 240 both at their centres, and a 3-step window refused with both phases back at 0; host tests 34 passed over 20 random window pairs | `make top-test-calibrate-full`, `make top-test-signoff`, `make host-test`, `runs/release-2.4.md` | 0667675, e1af684 |
| Lossless host link (release 2.3) | every response whole and checked or refused and resent, a resent write made once, every cut record received once, one-cycle TXE# pulses without a link reset | met at unit level: USB unit bench 42 of 42 (the new cases `cut_write_resent_once`, `new_process_after_last_tag`, `board_reset_at_acknowledged_numbers`, `acknowledged_stream_cuts`, `bounded_wait_ends_stalled_response`, `corrupted_command_not_executed` pass, and `clock_stop_during_receive` passes since the turnaround waits for FT600 clock beats), 27 of 27 plants caught, `make usb-formal` 21 of 21 with the turnaround rules proved unbounded; top-level link cases pass (67 of 67) | `make usb-test`, `make usb-test-plants`, `make usb-formal`, `make top-test`, `runs/usb-turnaround.md` | 69c6a07, ec8cb4f, 33d927e |
| No record dropped at 1080p (design review 20) | DROPPED_RECORDS 0 in continuous mode and clip replay with the documented polls and 65,536-word read-backs between them | met in simulation, in the release run: 0 dropped in both, least FIFO room 5,594 and 5,062 of 8,191 words; a host that stalls past the bound sees its drops counted and flagged | `make top-test-finding20-continuous`, `make top-test-finding20-replay`, `make top-test`, `runs/release-2.4.md` | 0667675 |
| Unattended session (release 2.3) | at least 300 scored frames under link, reset and video faults, every finished record logged once and equal to the model, failing exactly on a planted drop, gap or mismatch | met in simulation, in the release run: 300 scored frames, 1,800 records, 0 lost, 0 dropped, 62 faults (23 FT600 clock stops, 8 one-cycle TXE# pulses, 7 link resets, 8 core resets, 8 board resets, 8 video faults), 22 holds agree and 6 not scored; a run with the acknowledgements stripped drops records and the session fails (`make top-test-soak`) | `make top-test-soak-release`, `make top-test-soak`, `runs/release-2.4.md` | 0667675 |
| Frame-store model within half its limit | at most 150 s of 300 s, no rule dropped | 3,288,908 states in 18 s in the release run, 30 to 52 s with the machine loaded (27,150,264 states and 198 s in release 2.2) | `make model`, `runs/release-2.4.md`, `runs/model-2.3.md` | 0667675, da45998 |
| Units of release 2.3 alone, a third above their clocks | USB bridge 133, speed bridge 178, capture 198, steppers 33, FPGA registers 67 MHz | USB bridge 161.08 to 166.22 (with the registered FIFO read, bridge and FIFO 155.01 to 165.07), speed bridge 185.63 to 193.76, capture 223.06 to 235.85, steppers 243.31 and 244.86, FPGA registers 172.00 MHz | `runs/ooc-2.3.md` | 6cf0127, e0910bc, 69c6a07, c096b83 |
| CI time | about 20 minutes | 8 min 4 s for `.ci/run` on a fresh clone of 0667675 with an empty HOME, 15 jobs, passed, with no other run on the machine; 32 min 22 s on 33d927e beside a release run, and on a8b46e8 and e0642dd beside release runs the record FIFO proof reached its 1,500 s limit (known issue 50) | `runs/ci-2.4.md`, `runs/ci-2.3.md` | 0667675, 33d927e, a8b46e8, e0642dd |

## Known issues

Each item gives its reason. A target that is missed stays here until a run meets it.
Release 2.2 (`runs/release-2.2.md`) closed two items of release 2.1: the units
without a placement region (item 23), which the control region and the split
read-back FIFO now hold, and the low `clk_usb` and `clk_sdram` margins (item 37).
Item 37 now records what limits the margins instead.
The release 2.3 work rewrote items 1, 13, 39 and 40, whose limits version 2 of the
Host protocol and the smaller frame-store model have removed or narrowed, and added
items 44 to 52. Item 44 is closed (`runs/usb-turnaround.md`).

1. A stop of the FT600 clock of one cycle is never detected, and one of two cycles
   is missed when the beat synchronizer resolves late before it and early after
   it (design review L7, limit of the fix). With host protocol version 2 such a stop
   no longer leaves a register with a value never written: a command whose words
   were read twice fails its check word and is refused with status 10, a response
   that lost a word fails its check word, and the host resends, answered from the
   command copy where the command was made (unit case `clock_stop_during_receive`,
   stops of 1 and 2 cycles in every phase). The detection figures assume that the
   USB PLL keeps its phase through a stop, which no test models. The turnaround of
   the FT600 data bus waits for FT600 clock beats and does not rest on the detection
   (closed item 44).
2. After every link or board reset the bridge drops the words that the FT600 holds
   until it sees RXF# high, so a command sent while the link was down is lost and
   the host must resync (`Device.resync`, the `resync` command). The drop can end
   where the FT600 raises RXF# between two USB packets, so the documents require
   every command to travel within one packet. That the FT600 raises RXF# only
   between packets is an assumption, not checked against a datasheet, and the
   testbenches' FT600 model raises it only between commands in these cases.
3. Counting a record's first word costs 9 to 20 `clk_usb` cycles per record, and
   each result frame carries a check word, so a RESULT_READ of six 514-word records
   streams 0.984 words per cycle (0.995 before the confirmation). Between 1 and 23 FT600 cycles
   after a record's first word, the top-level link-loss check takes the expected
   outcome (lost or sent again) from the bridge's own probe. Only the bounds at 0
   and at 24 or more cycles are independent of the RTL.
4. The formal checks of the USB link model the FT600 clock and the monitor's beat
   in `clk_usb` cycles, with the beat 2 or 3 cycles behind its toggle, and a pause
   harness assumes that the PLL keeps its phase and that a pause lasts at least 3
   cycles (the turnaround tasks allow pauses of any length). The monitor's own
   divider and synchronizers, the PLL lock and the `clk_ref` timeout are outside
   the harnesses. CI runs the checks bounded (48 and 48 cycles for the stop, 80 and
   68 for the pause, receive and transmit, 96 for the turnaround), with a beat hold
   of 2 instead of 16, and proves the turnaround rules unbounded. `make
   usb-formal-proof` proves the stop properties and the pause's receive property
   unbounded (`proof_tx` in 6,106 s of its 7,200 s, on the pin engine before its
   turnaround waited for beats and not run again since; `proof_rx` and the pause's
   receive proof were run again on it, `runs/usb-turnaround.md`), but left the
   pause's transmit property undecided at 7,200 s, so that target fails
   (`runs/usb-formal.md`). The plant that passes the late beat on
   (`BVM_PLANT_NO_LATE_CHECK`) is caught only by the transmit formal task: in the
   testbenches the late flag resets the link in the cycle in which it would hold
   the beat back.
5. The block testbench checks the decimator against the model with the default
   filter and three other settings (case `decimator_taps`, which catches a reversed
   tap order). Any other setting is checked only by the block smoke test against its
   own reference, which is outside CI. The table bank that is active at reset is
   scored only in the 1920 x 1080 runs, because in CI the first commit copies over
   it before any frame uses it.
6. The block mutants (`make block-test-mutants`, about 8 minutes) run outside CI,
   while the model mutants run in CI. The planted-bug rows in the block are checked
   by the block testbench's `smoke` case (`block-test-smoke`).
7. A core-domain reset returns every block register to its reset value, because the
   block has one reset. Scoring resumes on the next whole frame without host action
   with the default parameters (1080p, default contrast tables), but a host that uses
   other parameters must load them again.
8. After a core-domain reset, the first register access that reaches the block
   arrives about 8 core cycles after the reset ends, because the USB side learns of
   the release through a synchronizer. An access in the very first cycle after the
   reset is tested at block level only.
9. No tool times the I/O budgets against a routed design. nextpnr does not time the
   paths into and out of the I/O cells and gives the global network no delay, and the
   Trellis database has no figure for the PLL, the global network or the wires between
   a PIO and its IOLOGIC. `tools/io_budget.py` recomputes every margin in I/O timing
   from the database's I/O cell figures, the PLL parameters of `bvm_top` and the
   assumed figures, and fails if the document differs. The receiver, SDRAM, FT600,
   board and clock-network figures are assumed, the smallest margin is 0.102 ns (video
   input hold), and the PLL phase settings need a bench sweep.
10. The hold report sums nextpnr's own minimum arc delays from its SDF, which gives
   the global clock networks no delay, so clock skew is not in the hold slack. Hold
   between two clocks is not reported, because every such path ends in a
   synchronizer or in data held stable. nextpnr's SDF ties the hold check of a block
   RAM's port-B data to port A's clock.
11. The crossing check takes nextpnr's launch clock per net. Where one synchronizer
   input is reached from two clocks it takes the larger arrival, and the reset rows
   are dominated by the board-reset pin path. The settle window of the reset rows is
   fixed at 8 `clk_ref` cycles in the tool.
12. The FT600 245-mode timing and the SDRAM timing figures are assumed typical values,
    not checked against a datasheet. No FT600 driver exists on this machine, so the
    host tool runs over files or pipes.
13. The frame-store model is reduced (a clip of 3 slots, attempts 1 to 3, replay
    counts 0 to 2) and leaves out frame numbers and SDRAM timing. Its read-back
    client reads slots 0 and 2 only, takes a slot or range beyond the clip as one
    flag, takes a request and its decision as one step, and its persistent host
    asks again only in clip record. Its design run now takes 30 to 52 s of the 300 s limit
    with the machine loaded, with 3,288,908 states (`runs/model-2.3.md`). The
    memory test mode is checked in a third model of 49,180 states, which leaves out
    clip record, hold levels 2 and 3, slot numbers and the status registers, and whose
    counterexamples no testbench yet runs by name.
    The hold model covers continuous mode alone, with hold levels 0 to 2, one step
    for each event of a cycle and no HOLD_STATUS or scoring (Frame store protocol,
    Hold model). Its invariants that at most one slot is held and that a held slot is
    never written or granted to the block reader back up checks that fire earlier,
    and have not been seen to fail on their own. Its liveness is reachability from
    every quiet state, not a property of every schedule. The 8-bit
    recording attempt survives SDRAM-domain and core resets but wraps from 255 to 1,
    so records of two clips can carry the same attempt after 255 attempts.
14. Verilator is two-state, so unknown values are checked only in the short Icarus
    four-state runs. The pin-level run's PLL model has no insertion delay and a 10 us
    lock time, and by default drops its lock 4 input periods after its input stops.
    The link-loss run sets 2,000 periods, because with the default the lock resets the
    link before the window that it tests. Its clock frequency and phase checks, pixel
    compare and SDRAM bus checks have not been seen to fail on a planted fault (its
    selftest plants a PLL that never locks and an unknown WR#).
15. The gate-level smoke test leaves out the slot manager checks and the check of a
    link-loss outcome against the bridge's confirmation, because a flat netlist has
    no slot manager or bridge scope. Every other check of the case runs.
16. The checks of the full-size clip case (clip contents, replay order, the 20 frames/s
    bound) have not been seen to fail at full size. The slot manager does not count a
    recording attempt that starts while its board reset is still asserted, so a
    record mode that reached it before the release would record the clip as attempt
    0. In `bvm_fpga` the SDRAM bundle sends the mode about 8 `clk_sdram` cycles after
    that release, and no top-level case tests the margin.
17. Capture raises no flag for an error outside a frame and does not check the
    chroma channel's timing codes.
18. Against the customer's estimates, which are not targets, the design uses 48,421
    LUT4 (about 48,000 estimated), 159 block RAMs (137) and 60 multipliers (92).
    The clip read-back added 1,531 LUT4 and the 2 block RAMs of its FIFO, and the
    held frames and the registers of the clock margins 160 LUT4 and 299 FF.
    Pooling takes 8,816 LUT4 against 3,500 (8,237 before the second percentile and
    the persistence count), because of the block-map accumulators, and
    the score engines 3,290 LUT4 and 20 multipliers against 16,500 and 60, because the
    formula needs four products a pixel. The 40 step tables cost 2,480 LUT4 of port
    multiplexers, and the register file's table read multiplexer and fill dividers
    1,620. The design was neither padded nor cut.
19. The USB bridge's planted fault that removes the commit pointer from the refused
    word flag is not caught, because it behaves identically while TXE# stays high for
    two edges, which the design assumes.
20. In the top-level counterexample cases, a grant and an abort cannot be aimed at
    one cycle, so that case is reached about 13 lines apart, and the source frames
    are alike enough that the data check alone is weak for "read while written"; the
    slot-manager probe and the SDRAM read-back carry that check. For the same
    reason a write cut between a ring frame's store and its grant, one of the three
    counterexamples of the chain restart rule, is tested only in the slot manager's
    unit testbench; the skip and the cut after the grant are top-level cases.
21. Records dropped for lack of room in the result FIFO leave no gap in the sequence
    numbers. They are counted in DROPPED_RECORDS and flagged in the frame record.
22. The model has no drain time at the frame barrier, so it cannot tell the swap
    cycle from an earlier cycle of the barrier. The block testbench therefore clears
    CONTROL.enable beside a waiting start of frame with a commit armed only after a
    STATUS read has shown the block idle, and fails on itself otherwise. The
    top-level testbench clears enable only where no start of frame can fall between
    the write's issue and its answer (the two finding11 cases), because a start
    released by the write cannot be ordered against it.
23. The host tool's `results --count N` can print more than N records, and its
    sequence-gap check spans one command only.
24. The top-level testbench derives every frame's restart from its own writes and
    the frame-store rules, but a MODE, SOFT_RESET, CONTROL or COMMIT write whose
    window of issue and answer meets a frame start leaves that start undecidable, and
    the case fails. The cases are built so that none arises, so the ordering of such
    a write against a start is not tested at top level. The block testbench applies
    a commit only at a taken start, and where the host lacks the previous frame's
    map record it only requires a count of at least 1.
25. A pause of the video between two frames with no frame cut does not restart the
    chain: the next stored frame follows the last one granted, however long ago.
    The persistence count is in stored frames, not in time.
26. Planted-bug row 6, which widens the pool's map read address to 11 bits, is
    equivalent in simulation, because the RAM port and every use take the low 10
    bits, and `block-test-smoke` passes on it. `make block-lint`, which CI runs, fails
    on its width warnings. Row 7 was drawn in the same logic and is caught.
27. The block smoke test accepts a 240 x 240 barrier of 5,000 to 6,000 cycles, so it
    would not catch a change of a few hundred cycles. The barrier figures in the
    documents are measured, but how the row fill overlaps the rank passes is read
    from the RTL, not from a trace.
28. The wait of an entry into clip record behind a read-back cannot be reached from
    the host. The bridge serves one command at a time, so a MODE write queued
    behind a CLIP_READ is read only after the end word, when the reader has already
    put its last word in the read-back FIFO and let the slot go. The wait, and the
    model's counterexamples `cex_readback_hold_across_mode_change` and the
    same-cycle cases of the Frame store protocol, are tested in the slot manager's
    and the speed bridge's unit testbenches only. The top-level case
    `cex_readback_record_entry_waits` sends the MODE write right behind a read-back.
29. The input CRC table keeps the last frame that the block took from each slot, so
    it describes the last replay pass only, and records carry no pass number. The
    sign-off therefore records with a replay count of 1, and with more passes it
    compares the earlier ones without an input check. INPUT_CRC_k and INPUT_INFO_k
    are two reads, so the tool reads INFO, CRC and INFO again, which does not see a
    rewrite of the same frame with another CRC. The table's frame number is the
    frame store's count, not the block's, and the sign-off matches entries to
    records by attempt and slot only. A ring frame of continuous mode gets an
    input check only when it is held (HOLD_CRC). A flush in the cycle in which the block takes a frame's last pixel still
    writes the entry, and a core reset in the cycle after it loses the write.
30. The read-back streams one USB word per `clk_usb` cycle while the FT600 never
    stalls (1.000 in the unit case `clip_read_rate`). Under TXE# back-pressure the
    pin engine's confirmation after each stall sets the rate, as for RESULT_READ:
    0.241 words per cycle under 25% TXE# stalls in the unit testbench and 0.561
    under the top-level testbench's 10%.
31. The read side of the read-back FIFO takes the USB link reset, which the FT600
    clock monitor can assert again about 10 `clk_usb` cycles after releasing it,
    against an exchange that ends about 6 cycles after the release. This margin is
    derived in the Reset plan, Rules for users of the library, and is not proved.
    The request crossing's proof and the FIFO's assume that a side is not reset
    again before its exchange has ended.
32. If the SDRAM side took a request and never wrote its header without a reset
    exchange, the bridge would wait for ever, because CLIP_READ has no time-out. A
    link reset frees it. Status 4 means either that the read-back FIFO's exchange
    after a link reset has not ended or that the SDRAM domain was reset, which has
    lost the clip. The host tool retries status 4 within its bound, and a lost clip
    then answers 6.
33. A board reset in the middle of a read-back answer also resets the SDRAM domain
    and loses the clip, so the host keeps the chunks it has and its reissue is
    refused with status 6 (`finding12_board_reset_mid_answer`).
34. The read-back reader has no formal proof, and it pulses `rb_done` when its last
    word is in the FIFO, before the tail of its last burst has returned. That is safe
    only because the controller runs transfers in order, which the frame-store
    model does not check. The speed bridge's unit testbench stands in for the
    request crossing and the read-back FIFO with a fixed exchange of 8 cycles; the
    real ones are in the loop of the USB unit testbench and the top-level testbench.
35. `replay` runs a kept frame in the block testbench's FPGA view on the read-back
    frame, so an input fault is seen only in the CRC line, and board conditions
    (stalls, register writes, resets, records dropped for lack of room) are not
    replayed. The frame number, generation, attempt and slot are not compared
    between the block testbench and the board.
36. The testbenches of the read-back and of the hold repeat much of their set-up
    from case to case (`duplicates` lists runs of 6 to 16 lines within
    `tb/unit/usb/tb_usb.cpp`, `tb/unit/sdram/tb_sdram.cpp`,
    `tb/unit/slot_manager/tb_slot_manager.cpp` and `tb/top/cases_hold.cpp`, and between
    the hold monitor's and the unpacker's unit benches). The two Murphi models share
    their writer and reader rules as copied text, because each must stand alone.
37. `clk_sdram` and `clk_usb` are back above their release 2.0 margins on every
    seed (24.8% and 46.0% at worst), so the item of release 2.1 is closed. The
    worst `clk_sdram` path now runs inside the SDRAM arbiter, from `write_ready` to
    the enable of its request address (seed 2, 1.65 ns of logic and 4.35 ns of
    routing), and the USB bridge alone fell from 192 to 205 MHz to 164 to 186 MHz
    out of context, its worst path the record-length select into the record-fit
    compare. About 23,300 cells whose names the tools piece together are still left
    to the placer.
38. A hold is asked for by a level, not an event. If the host writes a new number
    and then the old one again while the held slot is read back, the manager sees no
    change, the old frame stands for the new write, and HOLD_INFO, cleared by the
    writes, reads as not scored. The host tool writes each number once and cycles 1,
    2 and 3. A hold whose frame record the block dropped for lack of room in the
    result FIFO also reads as not scored.
39. The continuous session of the host tool now fails on any sequence gap and any
    record dropped by the block, with no option that passes a drop, so the item of
    release 2.2 is closed for the tool (`top-test-soak` with the acknowledgements
    stripped must fail, and does). The model always flags a restart on the
    one-frame run of a held frame, so the restart flag of a held frame that
    continues its chain is still not compared; its counts are checked against the
    chain rule from the previous frame's map record instead.
40. One-cycle TXE# pulses no longer stall the bridge until a link reset. A hidden
    confirmation ends at the bridge's wait bound (2^20 `clk_usb` cycles, 10.49 ms)
    and the host's resend completes the response (unit case
    `short_txe_pulse_is_detected`, now without a link reset). The bench checks the
    bound at 512 cycles, not at the design's 2^20.
41. The top-level testbench takes the frame-number base of each stretch between
    resets from its first HOLD_STATUS or HOLD_INFO read, places the end of a marked
    read at most 1,024 pixels before the frame's end from the reader's speed, and
    while a number is armed accepts "in flight" without checking its frame number
    until the frame reaches the block. A level written in the exact cycle of a grant,
    `rd_done` or an abort, and a number written during an SDRAM-domain reset, are
    tested in the slot manager's and the speed bridge's unit testbenches only. The
    read-back bit of HOLD_STATUS cannot be seen from the host, because commands are
    served one at a time.
42. The step flop of the number served, which can go metastable when the SDRAM-domain
    reset asserts, is not exercised by any testbench or model. Its two outcomes are
    each tested by a reset 0 to 3 cycles around a serve. The slot manager's tests do
    not cover a slot field of 24 to 31 without the bridge's beyond flag, a clip size
    other than 20, or `rd_done` and `rd_abort` together on a marked grant.
43. The speed bridge testbench's stand-in of the read-back FIFO reports the level
    with the host's pops seen four cycles late, one cycle earlier than the real FIFO
    since its level comes from the registered read pointer. The real FIFO is in the
    loop of the USB unit testbench and the top-level testbench.
44. Closed. The USB unit case `clock_stop_during_receive` failed on bus contention
    during an FT600 clock stop, because the pin engine counted the turnaround
    between reading and writing in `clk_usb` cycles while the FT600 sees OE# only at
    edges of its own clock. The pin engine now waits for two beats of the FT600
    clock after every change of OE# before it drives DATA or drops RD#, and turns
    only on conditions that last. The case passes at every stop length and divider
    phase, the new formal tasks `turn_rules` and `turn_proof` check the turnaround
    against the FT600's view of OE# with pauses of any length, and the plant that
    counts the turnaround in cycles fails both (`runs/usb-turnaround.md`). What it
    costs: each turnaround takes 10 to 17 `clk_usb` cycles instead of 1 or 2, so a
    single register access takes about 25 cycles (250 ns) longer, and the engine
    no longer reads commands during TXE# stalls shorter than 16 cycles while it
    has words to send. Three testbenches that had timed commands by the old
    turnaround were changed (`runs/usb-turnaround.md` names them); none of their
    checks changed.
45. Closed. Release 2.3 is recorded from one `make -j8 release` on a clean clone of
    a8b46e8 (`runs/release-2.3.md`). Two earlier release runs, on 33d927e and
    e0642dd, failed on testbench faults that the record names; the three commits
    have the same RTL.
46. Calibration on the board will still have to settle what the simulation assumes:
    the step size, direction and PHASESTEP timing of the PLLs' dynamic phase ports,
    taken from the port comments of Project Trellis's `ecppll` because "ECP5 and
    ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide" was not at hand; that a step
    disturbs only one output cycle and that the phases survive a loss of lock; the
    real widths and positions of the SDRAM read, command and video sampling windows,
    which the testbench sets at random; that the SDRAM takes self-refresh with the
    assumed tXSR of 75 ns; and the 2 us for which the controller must keep CKE low
    after a reset during a step, which no bench checks. The FT600 interface has no
    run-time phase and stays on its assumed budget, and a window measured at one
    temperature may move at another.
47. A `clk_video` step in mid-frame cannot be made at top level, because a phase
    write is refused outside idle and the memory test mode, where capture is off.
    The discard of a frame that a capture clock step touches is tested in the
    capture unit bench only, with the notice driven by the bench and the clock edge
    not moved. A read-back still running at the entry into the memory test mode is
    tested in the speed bridge's unit bench only, because the host's MODE write is
    served after the read-back's answer has ended.
48. The speed bridge now uses 4,061 LUT4 alone (`runs/format-cke-reset-mends.md`), against the customer's estimate of 2,800
    for the SDRAM controller and speed bridge, because of the memory test engine
    (about 1,000 LUT4 and 870 flip-flops). Capture and its monitor take about 1,049
    LUT4 against 1,200. The estimates are not targets, and no unit was padded or cut.
49. An armed hold number that has not yet marked a frame stays armed across the
    entry into the memory test mode, so HOLD_STATUS shows armed rather than lost, and
    the number marks the first ring grant after the mode. A held frame or a marked
    read in flight is lost as the Frame store protocol says. The engine's start and
    the MODE write cross in separate bundles, so a start that arrives before the mode
    is ignored; the host tool waits for MEMTEST_STATUS ready before it starts.
50. The bridge's wait bound is 2^20 `clk_usb` cycles (10.49 ms), so the host's
    time-out must exceed it (the Host protocol recommends 15 ms). The unit bench
    checks the bound at 512 cycles. The pin engine's first-word confirmation of
    release 2.2 is idle logic under version 2, kept so that the formal harnesses of
    the pin engine stay unchanged; those harnesses leave the new receive flush at 0,
    and all but the turnaround tasks leave the command sequencer's two hints to the
    pin engine (`cmd_open`, `cmd_idle`) at their defaults.
    The record FIFO's proof took 318 s in CI alone on an idle machine
    (`runs/ci-2.4.md`), and the library proofs run their tasks side by side. When
    `.ci/run` shared the machine with a release run and with other jobs, the proof
    took 833 s once and twice reached its 1,500 s limit, and CI failed there
    (`runs/ci-2.3.md`).
51. After a reset, `session` reloads the 20,480 contrast table entries one write each,
    which took 85 s of wall time in the simulated soak. A second reset during that
    reload is reported as read-back differences against values written before it.
    The host counts copies of records it already holds but cannot tell how much of a
    record cut by a reset arrived.
52. Closed. In release 2.3 `clk_sdram` was only 13.4% above its clock. In release 2.4,
    whose speed bridge lost its burst multiplier, it is 22.9% at worst, `clk_video`
    25.3% and `clk_core` 24.2% (`runs/release-2.4.md`). These stay below a third,
    which only the units alone are held to.
53. The reset survivor check (Reset plan, Reset survivor check) accepts its 150
    flags with a guard each, but it cannot verify a guard. Only the enables that
    the core's reset warning closes are checked in simulation, by the top-level
    check at every core reset. The other reasons rest on reading the RTL. The
    check also counts a register that an event clears synchronously as cleared,
    so a torn value that such a register holds for one cycle after the assertion
    is not followed into the registers that it feeds. A trial that followed it
    found 26 more pairs, most through one-bit flops that take a single flag, which
    were judged safe on reading, and the rest in the USB bridge, which the link
    reset now reaches at clock edges.
54. The USB bridge's logic enters and leaves the link reset two `clk_usb` cycles after its
    pin registers. While the FT600 clock runs through a USB PLL lock loss, the
    pin engine can count a word on a beat in those cycles that the forced pins
    did not move. Such a word can complete a command only if it matches the
    command's check word. No test aims at these two cycles.
55. The aims of the format and core reset cases are narrow. `format_change_mid_frame`
    needs the capture in rows 60 to about 87 of a stored frame while the block is
    still in the frame before it, which exists with lines of 260 clocks and 250
    lines, not with the CI timing of 276 x 252. `video_format_mid_read` writes MODE
    at fixed times that could one day meet a store decision. The
    `core_reset_at_record_` cases slow `clk_core` by up to three cycles before each
    aimed reset to reach every offset, a measure of the bench only. Each case fails
    rather than passing when its aim is missed.
56. No committed case raises the input CRC write or the hold score at a core reset,
    so the check of those two enables was seen to fail only in temporary builds.
    Map-record boundaries are not aimed at.
57. The 26,667 cycles of CKE high before PRE all are checked only in
    `sdram_reset_cuts_pin_step`; the SDRAM model checks the data sheet's 100 us.
    The gate-level bench checks CKE only after the board reset, because the
    netlist keeps no `rst_sdram`. A PHASESTEP pulse that ends after the reset's
    release cannot be aimed at from the top level.
58. The reset values that the Interface document gives for `dbg_phase` (0x1F),
    STATUS (0x600) and CODE_COUNT_CONTROL (0x2), and the read-back of the registers
    of missing scales, were confirmed by reading the RTL and by short simulations
    outside the suite. No test checks them.
