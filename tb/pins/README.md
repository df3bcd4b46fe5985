# Pin-level smoke test

The pin-level smoke test runs `bvm_top`, the top that is placed and routed, in
Icarus with four-state logic. Every other testbench starts at `bvm_fpga` and
drives its clocks and PLL lock inputs directly, so the three EHXPLLL cells, the
ODDRX1F that forwards `sdr_clk`, the BB pads and the IOLOGIC flops of the I/O
registers are simulated only here. The I/O registers take the same branch as in
synthesis, because the testbench defines `BVM_IOLOGIC` in front of each of their
files (`tb/pins/iologic.svh`). TRELLIS_FF, OFS1P3IX, OFS1P3JX and BB come from
the simulation models that Yosys installs in `/usr/local/share/yosys/ecp5`,
which the run reads where they are. EHXPLLL, ODDRX1F, the video receiver, the
SDRAM and the FT600 are models in this folder.

You run it with

```
make pin-smoke              # about 18 minutes, two runs
make pin-smoke-selftest     # about 20 minutes, four runs
```

Outputs go to `$(BUILD)/pins`. The smoke run takes about 220 s, almost all of it
simulating 0.72 ms of the design, so it is too slow for the CI suite as it
stands. The 200 us SDRAM power-up wait and one whole captured frame set that
time, because the frame reader starts only on a complete slot. The link-loss
run (`+usb_cut`) goes on until the block has scored that frame and takes 10 to
14 minutes for 2.1 ms.

## What the run does

The testbench holds the board reset button for 4 us from power-up while the
25 MHz oscillator, the 148.5 MHz receiver clock and the 100 MHz FT600 clock run.
Each PLL model locks 10 us after it has measured its input. The testbench waits
for the USB link reset to fall, which the FT600 clock monitor holds for 100 us
after the FT600 clock starts, because register reads sent earlier would time
out in the host model and their late answers would be taken for the next read.
The receiver sends 240 x 240 active samples in 276 x 252 clocks with embedded
sync, a luma ramp that moves with the frame number, and starts in the middle of
a frame so that the first whole frame begins shortly after the SDRAM is ready. The host
speaks version 2 of the host protocol (Host protocol), with a check word on every
command and register response. It opens the link with a REG_READ_REPEAT of
`PROTOCOL_VERSION` and a read of `FPGA_ID`, polls
`DOMAIN_STATUS` over the FT600 pins until every domain runs and the SDRAM is
initialized, reads `FPGA_ID` and `BLOCK_ID`, writes `VIDEO_FORMAT`,
`VIDEO_TIMING`, the block's `FORMAT` and `COMMIT`, and sets `MODE` to continuous.
The testbench then watches the block's pixel port (`dut.u_fpga.u_block`) for the
first accepted start of frame and compares the first 8 rows with the source
(`+rows=N` changes the count). The smoke run then sets `MODE` to idle and steps
both run-time clock phases through the PLL models, `PHASE_VIDEO` to 5 and
`PHASE_SDRAM` to 45, then both back to 0, so that each move crosses the end of its
range once.

| Check | Passes when |
|---|---|
| PLL lock | each of the three PLLs locks within 200 us |
| PLL outputs | `clk_ref`, `clk_core`, `clk_sdram`, `clk_sdram_pin`, `clk_video` and `clk_usb` are within 0.1% of their planned frequency, and each rising edge is within 5 ps of its planned lag behind its reference |
| Domains | `DOMAIN_STATUS` reads 0x8 within 1.5 ms |
| Link | `PROTOCOL_VERSION` reads 2, and every register response carries a good check word |
| Registers | `FPGA_ID` and `BLOCK_ID` read their values, and every write returns status 0 |
| Frame at the block | a pixel with start of frame is accepted, its code identifies a source frame, and the first rows match that frame pixel for pixel with end of line on the last column |
| Capture | `VIDEO_STATUS` shows the video healthy and no sticky capture error |
| PLL models | no CLKFB mismatch and no loss of lock after the first lock, except exactly one of the USB PLL in the link-loss run |
| Clock phases (smoke run only) | after each move `PHASE_VIDEO` and `PHASE_SDRAM` read the target as target and applied with busy low, the PLL model's phase of CLKOS and CLKOS2 equals it, and the rising edges of `clk_video` and `clk_sdram_pin` lie within 5 ps of the build-time phase plus the applied offset, behind CLKOP of the video PLL and `clk_sdram` |
| Dynamic phase ports | the PLL models saw no unknown level on PHASESEL, PHASEDIR, PHASESTEP or PHASELOADREG after configuration, no PHASESEL naming CLKOP, no step of the USB PLL and no breach of the assumed step timing |
| Self-refresh (smoke run only) | the SDRAM model entered self-refresh at least once a move, and saw exactly the six steps of `clk_sdram_pin` as changes of its clock period, each while in self-refresh |
| Link loss (`+usb_cut` only) | once the block has written three records, the FT600 clock stops on the edge that took the first record's last word, with TXE# low. After 50 us it restarts, the host probes with REG_READ_REPEAT of `FPGA_ID`, and a RESULT_READ of at most 46 words that acknowledges the first record returns the record with the next sequence number whole, followed by the end word |
| SDRAM | the model saw BL=8 and CAS latency 3, no protocol or timing error (tXSR after self-refresh and a clock period off by more than 1% outside it included), no unknown byte in a write burst, and no read of an unwritten word |
| DQ bus | the FPGA and the SDRAM never drive DQ at the same time at the balls |
| FT600 | the model saw no protocol error and no unknown word written |
| Control outputs | `vid_rst_n`, `sdr_clk`, `sdr_cke`, `sdr_cs_n`, `sdr_ras_n`, `sdr_cas_n`, `sdr_we_n`, `sdr_ba`, `sdr_a`, `sdr_dqm`, the DQ enables, `usb_wr_n`, `usb_rd_n`, `usb_oe_n`, `usb_reset_n`, the FT600 data and BE enables and `led` are neither X nor Z at any rising edge of the five internal clocks from 2 us after the system PLL locks |

Data buses are checked where the far end takes a word, by the SDRAM and FT600
models, because the FPGA may drive stale data while no write strobe is asserted.

The selftest runs the same image four times, each with a planted fault, and passes only if
each run fails on its own check:

| Plant | Expected failure |
|---|---|
| `+pll_never_lock=pll_sys`, the system PLL never locks | `system PLL locked` |
| `+plant=wr_n`, the D input of the `usb_wr_n` output flop is forced to X | `usb_wr_n` unknown at the pins |
| `+plant=step_ack`, the request to the SDRAM controller is forced low and its acknowledge high, so the pin clock steps while the SDRAM runs | `SDRAM protocol`, because the SDRAM model sees the clock period change outside self-refresh |
| `+pll_frozen_phase`, the PLL models count the steps without moving any edge | `PHASE_VIDEO`, because `clk_video` stays at its build-time phase |

## Board delays

The testbench adds fixed delays between the pins and the models. They are the
middle of the ranges in the I/O timing document, and the board and part
figures among them are assumed there.

| Path | Delay (ns) |
|---|---|
| output flop to ball (3.3 V) | 3.0 |
| `sdr_clk` DDR cell to ball | 2.75 |
| tristate flop to ball | 3.1 |
| ball to input flop, LVCMOS33 and LVCMOS18 | 0.95, 1.19 |
| SDRAM trace, each way | 0.5 |
| FT600 trace, each way | 0.1 |
| receiver data after its clock edge | 2.0 |
| FT600 output after its clock edge | 4.0 |
| SDRAM tAC and tOH | 5.4, 2.7 |

The controller takes read data at the fourth `clk_sdram` edge after READ (CAS
latency plus one). As the read latency section of the I/O timing document
derives, that edge falls in the valid window only with the pad and trace delays
included, so they are part of the model. No run was made with the delays
removed.

## What the models leave out

| Model | Leaves out |
|---|---|
| EHXPLLL (`ehxplll_model.sv`) | the device's lock time (10 us here, `+pll_lock_ps=N`) and the time to lose the lock (4 input periods here, `+pll_unlock_periods=N`), loop dynamics, jitter, the global clock insertion delay, outputs before lock (held low), PHASELOADREG, the ENCLKOx enables, STDBY timing, duty cycles other than 50%, and the VCO and PFD range checks. CLKFB is only checked to follow the feedback output. The timing of the dynamic phase ports is assumed, as the model says where it honours them |
| ODDRX1F (`oddrx1f_model.sv`) | the cell delay (added by the board model) and GSR |
| SDRAM (`sdram_model.sv`) | interleaved bursts, full-page bursts and burst terminate, auto precharge, DQM on reads, clock suspend and power-down, the refresh interval and data loss, and input setup and hold checks. Self-refresh is modelled for its entry, tXSR and the clock. It stores at most 512 rows |
| FT600 (`ft600_model.sv`) | the USB side, BE other than 11, TXE# busy periods, and the wakeup and GPIO pins. Its clock can be stopped, and its outputs then keep their levels |
| BT.1120 source (`bt1120_source.sv`) | chroma content, interlace, and clock drift or loss |

In the link-loss run the USB PLL model keeps `clk_usb` running at the locked
rate after its input stops, as a VCO does. The run sets
`+pll_unlock_periods=2000`, so that the lock falls 20 us after the input stops
instead of after the default 4 periods (40 ns). The FT600 clock monitor then
resets the link while the lock is still high, and until then the bridge sees
TXE# frozen low. With the default, the lock resets the link before the bridge
has presented the next record's first word, and a copy of `bvm_usb_pins.sv`
that counts a first word as taken at once passed the run. With 2000 periods
that copy fails it, because the host receives record 2 after record 0.

The global clock insertion delay is zero in the PLL model, so `clk_video` and
`clk_usb` sample their inputs 1.0 to 2.5 ns earlier than the I/O timing
document assumes. The run checks cycle alignment and four-state behaviour at the
pins, not the timing margins, which are derived in that document.

Flops of the RTL start at X in Icarus, while the device clears them at
configuration. The testbench therefore raises the button reset and lowers the
PLL lock outputs 1 ps after time 0, so that every asynchronous reset of the
design sees an edge. A reset that is held from time 0 is not seen by an
`always @(posedge arst)` block that has not yet started to wait, and the
domain reset synchronizers would then stay unknown until their first clock edge.
