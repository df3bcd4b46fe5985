# FT600 clock monitor: place and route of the whole design

The FT600 clock monitor adds a clock of its own to the design. The FT600 clock pin `usb_clk`, until now the USB
PLL's input only, also clocks the monitor's four-flop divider. Two questions had to be settled on the routed
design before the release run: whether nextpnr keeps the pin net off the global network and the PLL input on its
dedicated path, and whether the new crossings and the confirmation logic in the pin engine cost timing. The
working tree with the monitor, the word confirmation and the contrast table read fix was synthesized with
`make synth` and placed and routed on seeds 1 and 2 with `make -j2 pnr-seed-1 pnr-seed-2`, one core per seed.

## Findings

nextpnr promoted the same six clock nets as before and left `usb_clk` on general routing, because it promotes a
net only with five or more flop clock loads. The routing of `usb_clk$TRELLIS_IO_IN` starts with the same five
dedicated wires into the USB PLL as in the release 1.0 design, and a branch through general routing reaches the
divider at X120/Y51:

```
X125/Y4/JREFCLK1_3  | X126/Y4/0_7_JPADDIA_PIO->-1_0_JREFCLK1_3
X125/Y4/CLKI_PLL    | X126/Y4/-1_0_PLLCSOUT_PLLREFCS->-1_0_CLKI_PLL
X125/Y11/JF5        | X126/Y11/0_0_JDIA->-1_0_JF5
```

The place-and-route report first failed on the new clock, because every timed clock had to be on a global
network: `FAIL: timed clock usb_clk is not on a global network`. `usb_clk` is now in the list of clock nets that
must stay off the global network, beside the oscillator pin, so the report fails if it is ever promoted. The
crossing check found the three new crossings unlisted (the divider's top bit into `clk_ref` and into `clk_usb`,
and the board reset on the divider's four LSR inputs). They now have rows in Clock crossings, and the check
strips the `$TRELLIS_IO_IN` suffix from a pin clock's net name. The hold report took only PLL and global clock
nets as clocks. It now also takes a pin net that clocks flops, and `usb_clk` is one of the clocks it must find.

## Figures

| Figure | Release 1.0, seed 1 / seed 2 | This run, seed 1 | This run, seed 2 |
|---|---|---|---|
| LUT4 | 45,713 | 45,736 | 45,736 |
| FF | 36,834 | 36,874 | 36,874 |
| clk_video (148.5 MHz) | 191.72 / 193.24 | 177.71 | 179.44 |
| clk_sdram (133.33 MHz) | 180.67 / 178.48 | 182.32 | 178.67 |
| clk_core (50 MHz) | 78.25 / 82.80 | 81.55 | 72.10 |
| clk_usb (100 MHz) | 135.80 / 123.89 | 126.90 | 132.73 |
| clk_ref (25 MHz) | about 76 to 78 | 76.20 | 73.64 |
| usb_clk (100 MHz) | not a timed clock | 741.84 | 711.24 |
| crossings within bounds | 49 of 49 | 52 of 52 | 52 of 52 |
| worst hold slack, usb_clk | none | 0.192 ns | not run |

Every clock met its target on both seeds with no hold violation in nextpnr's own report. The hold report was run
on seed 1 only (6 passed, 0 failed). `clk_video` came out about 13 MHz lower than on seeds 1 and 2 of release 1.0
and inside the range of its seeds 3 and 4 (185.46 and 178.95 MHz). Its worst path is now the release of the
video-domain reset, from the last synchronizer flop beside the reset control on the right of the die to the
capture's reset inputs at the left edge:

```
posedge clk_video  5.627 ns, logic 0.682 ns, routing 4.945 ns, 0 LUT levels
  from u_fpga.rst_video_TRELLIS_FF_Q.Q (X 110 Y 75)
  to   u_fpga.u_capture.zeros_s3_TRELLIS_FF_Q.LSR (X 4 Y 85)
```

In release 1.0 the same flop sat at X92/Y83 and X102/Y77, so the reset control moved right by 8 to 18 columns,
towards the monitor and the USB bridge that it now also feeds. The path keeps 1.1 ns of slack, so nothing was
changed for it. The four seeds of the next release run show the spread.

## The divider on a global network

The release run of commit ff629b9, with the divider still on the pin net, passed every check, but it left one
timed clock off the global networks, against the rule that every clock net is on one, and the divider's four
flops saw the spread of a 40-row general route as clock skew. The hold report, which counted that route, gave
`usb_clk` 0.192, 0.225, 0.075 and 0.054 ns on seeds 1 to 4, against 0.317 ns or more on every global clock.

A DCCA in `bvm_top` now buffers the pin for the divider as `usb_clk_monitor`. The pin net then drives only the
USB PLL and the buffer, with no flop load, so nextpnr still never promotes it, and the buffer's output is routed
on a global network of its own. The place-and-route report expects `usb_clk_monitor` on a global network and
`usb_clk` off it, the hold report and the crossing table name the new clock, and the clock table and the
constraints file give it 100 MHz. The figures of this version are in the release 1.1 record.
