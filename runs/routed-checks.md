# Crossing delays and hold slack of the routed designs of release 31eacd2

The routed designs of the release run of commit 31eacd2 (four seeds, see
`runs/release-31eacd2.md`) were read by the two new routed checks, with the bound
table of Clock crossings (section Routed delay bounds) as it is in this tree. No
place and route was run again. The release run had kept `routed.json` and the JSON
report with detailed net timings for every seed, and nextpnr-ecp5 0.11.1 wrote an
SDF file of each routed design without placing or routing it again
(`--no-pack --no-place --no-route --sdf`, about two minutes a seed). The commands
were

```
make routed-checks ROUTED_FLOW=<release run>/build/flow ROUTED_OUT=build/routed/rel-e
python3 tools/crossing_delays.py --selftest <release run>/build/flow/seed-{1,2,3,4}
make routed-selftest
```

Before this run the release record had no routed figure for any crossing, and hold
was known only to have no violation, because nextpnr prints a hold line only for a
violating path.

| Figure | Before | After |
|---|---|---|
| Crossings with a routed figure | none | 48 of 48 rows on every seed, 525 flop inputs fed from another clock |
| Crossings within their bound | unchecked | 48 passed, 0 failed on each of the four seeds |
| Largest share of a bound | unknown | 3.439 ns of 10 ns (register acknowledge and core state, seed 2) |
| Worst hold slack | "no violation" | 0.317 ns (clk_sdram and clk_usb, seed 1) |

## Crossing delays

Each figure is nextpnr's maximum arrival time at the first flop in the destination
clock, from the detailed report: the clock-to-out of the source flop plus every
routing and LUT arc. The table was first run against the crossing table as it
stood, and the netlist had more crossings than it listed: the video clock health
level, the SDRAM initialization flag, the five capture event toggles, the register
data of both directions and the reset synchronizers of the board reset, the video
edge counter and the result FIFO. The bound table now lists all of them.

```
pass  seed-1  Capture FIFO write pointer           clk_video -> clk_sdram  11 bits  worst  1.170 ns  bound   6.734 ns  direct
pass  seed-1  Register acknowledge and core state   clk_core -> clk_usb     2 bits  worst  2.462 ns  bound  10.000 ns  through 1 LUT level
pass  seed-1  Video domain reset                     clk_ref -> clk_video   2 bits  worst  9.200 ns  bound 306.532 ns  through 2 LUT levels, worst of 2 launch clocks
48 passed, 0 failed
```

| Crossing | From | To | Bits | Bound (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| Capture FIFO write pointer | clk_video | clk_sdram | 11 | 6.734 | 1.170 | 0.967 | 0.927 | 1.187 |
| Capture FIFO read pointer | clk_sdram | clk_video | 11 | 6.734 | 0.937 | 0.941 | 1.115 | 1.131 |
| Pixel FIFO write pointer | clk_sdram | clk_core | 11 | 7.500 | 1.327 | 1.131 | 1.116 | 1.129 |
| Pixel FIFO read pointer | clk_core | clk_sdram | 11 | 7.500 | 0.973 | 1.018 | 1.126 | 1.126 |
| Result FIFO published pointer | clk_core | clk_usb | 13 | 10.000 | 1.335 | 1.334 | 1.203 | 1.374 |
| Result FIFO read pointer | clk_usb | clk_core | 13 | 10.000 | 1.333 | 1.636 | 1.412 | 1.375 |
| Video clock edge count | clk_video | clk_ref | 16 | 6.734 | 1.018 | 1.151 | 1.321 | 1.372 |
| Capture FIFO write-side reset flags | clk_video | clk_sdram | 2 | 7.500 | 1.325 | 0.918 | 0.963 | 1.129 |
| Capture FIFO read-side reset flags | clk_sdram | clk_video | 2 | 6.734 | 1.160 | 0.910 | 0.970 | 0.939 |
| Pixel FIFO write-side reset flags | clk_sdram | clk_core | 2 | 20.000 | 1.153 | 1.209 | 0.943 | 1.200 |
| Pixel FIFO read-side reset flags | clk_core | clk_sdram | 2 | 7.500 | 0.936 | 0.928 | 0.959 | 1.223 |
| Register request | clk_usb | clk_core | 1 | 20.000 | 1.156 | 1.167 | 1.169 | 1.168 |
| Register acknowledge and core state | clk_core | clk_usb | 2 | 10.000 | 2.462 | 3.439 | 2.461 | 2.361 |
| Video bundle request | clk_core | clk_video | 1 | 6.734 | 0.927 | 1.105 | 0.914 | 1.126 |
| Video bundle acknowledge and resend | clk_video | clk_core | 2 | 20.000 | 1.078 | 1.225 | 1.115 | 1.243 |
| SDRAM bundle request | clk_core | clk_sdram | 1 | 7.500 | 0.775 | 0.943 | 1.015 | 0.915 |
| SDRAM bundle acknowledge and resend | clk_sdram | clk_core | 2 | 20.000 | 1.250 | 1.238 | 1.238 | 1.348 |
| Rate bundle request | clk_core | clk_ref | 1 | 40.000 | 0.853 | 0.908 | 0.914 | 0.775 |
| Rate bundle acknowledge and resend | clk_ref | clk_core | 2 | 20.000 | 1.249 | 1.249 | 1.555 | 1.271 |
| Video snapshot request | clk_core | clk_video | 1 | 6.734 | 0.973 | 0.918 | 0.908 | 1.110 |
| Video snapshot acknowledge | clk_video | clk_core | 1 | 20.000 | 1.122 | 1.123 | 0.941 | 0.918 |
| SDRAM snapshot request | clk_core | clk_sdram | 1 | 7.500 | 0.941 | 0.937 | 0.917 | 0.908 |
| SDRAM snapshot acknowledge | clk_sdram | clk_core | 1 | 20.000 | 0.914 | 0.927 | 0.915 | 0.939 |
| Reset warnings into clk_sdram | clk_ref | clk_sdram | 2 | 7.500 | 1.624 | 0.923 | 1.454 | 1.167 |
| Reset warning into clk_video | clk_ref | clk_video | 1 | 6.734 | 1.111 | 1.168 | 1.111 | 1.217 |
| Reset warning into clk_core | clk_ref | clk_core | 1 | 20.000 | 1.958 | 0.941 | 1.225 | 0.994 |
| Reset warning into clk_usb | clk_ref | clk_usb | 1 | 10.000 | 1.183 | 0.971 | 1.398 | 0.914 |
| Reset warning echoes | four clocks | clk_ref | 5 | 40.000 | 1.123 | 1.153 | 1.338 | 1.451 |
| Host reset requests | clk_core | clk_ref | 3 | 40.000 | 1.131 | 1.270 | 1.167 | 1.156 |
| Reset done flags and domain status | clk_ref | clk_core | 6 | 20.000 | 1.377 | 1.136 | 1.375 | 1.215 |
| Video clock health | clk_ref | clk_core | 1 | 20.000 | 1.382 | 1.111 | 1.378 | 1.287 |
| SDRAM initialization done | clk_sdram | clk_core | 1 | 20.000 | 1.887 | 1.453 | 0.764 | 1.164 |
| Capture event toggles | clk_video | clk_core | 5 | 20.000 | 0.956 | 0.920 | 1.138 | 1.172 |
| Video domain reset | clk_ref | clk_video | 2 | 306.532 | 9.200 | 8.453 | 9.092 | 8.731 |
| SDRAM domain reset | clk_ref | clk_sdram | 2 | 305.000 | 9.022 | 8.675 | 8.471 | 9.390 |
| Core domain reset | clk_ref | clk_core | 2 | 280.000 | 9.185 | 8.693 | 9.041 | 9.003 |
| Core board reset | clk_ref | clk_core | 2 | 280.000 | 7.618 | 7.410 | 7.970 | 7.993 |
| USB and USB link resets | clk_ref | clk_usb | 4 | 300.000 | 8.494 | 8.545 | 8.725 | 9.437 |
| Video board reset | clk_core | clk_video | 2 | 306.532 | 2.061 | 0.918 | 1.762 | 2.443 |
| Video edge counter reset | clk_ref | clk_video | 2 | 306.532 | 1.809 | 1.647 | 1.337 | 3.422 |
| Result FIFO board reset | clk_usb | clk_core | 2 | 280.000 | 1.740 | 3.451 | 2.430 | 4.391 |
| Video bundle data | clk_core | clk_video | 49 | 13.468 | 1.374 | 1.196 | 1.438 | 1.632 |
| SDRAM bundle data | clk_core | clk_sdram | 33 | 15.000 | 1.196 | 1.131 | 1.196 | 1.120 |
| Rate bundle data | clk_core | clk_ref | 16 | 80.000 | 1.418 | 1.383 | 1.403 | 1.401 |
| Video snapshot data | clk_video | clk_core | 64 | 40.000 | 1.620 | 1.287 | 1.379 | 1.227 |
| SDRAM snapshot data | clk_sdram | clk_core | 95 | 40.000 | 1.439 | 1.266 | 1.357 | 1.396 |
| Register request data | clk_usb | clk_core | 49 | 40.000 | 1.639 | 2.044 | 1.555 | 1.827 |
| Register response data | clk_core | clk_usb | 65 | 20.000 | 3.437 | 3.211 | 3.717 | 3.231 |

Every Gray pointer and flag arrives within 0.8 ns to 2.0 ns, below a quarter of
its bound, except the register acknowledge and core state (up to 3.4 ns of 10 ns),
whose inverted core state passes a LUT. The other flags behind a LUT are the
inverted acknowledges of the three bundles. The reset rows reach 9.4 ns because the board reset
pin shares the LUT in front of each reset synchronizer with the sequencer's flop,
and the detailed report names one launch clock per net, so the check takes the
larger arrival. The register response data is captured through logic of the USB
side (the read data is cleared when the access failed), so its figure can be a
`clk_usb` path, again the larger of two launch clocks.

The selftest added 8 ns to the arrival of one first-stage flop of the capture FIFO
write pointer in each real design, and each was caught:

```
FAIL: seed-1 planted: Capture FIFO write pointer: worst 9.170 ns exceeds the bound 6.734 ns
FAIL: seed-2 planted: Capture FIFO write pointer: worst 8.967 ns exceeds the bound 6.734 ns
FAIL: seed-3 planted: Capture FIFO write pointer: worst 8.771 ns exceeds the bound 6.734 ns
FAIL: seed-4 planted: Capture FIFO write pointer: worst 8.967 ns exceeds the bound 6.734 ns
```

Its first version planted on a second-stage flop, which synthesis had named after
the FIFO's fetch logic, and the selftest reported all four plants as not caught.
The plant now picks a flop whose input comes from `clk_video`.

## Hold slack

The hold figure adds the minimum of every arc in nextpnr's SDF (clock-to-out,
routing, LUT) and subtracts the maximum hold time of the register input. The second
figure uses the earliest arrival of nextpnr's JSON report instead, which takes the
maximum routing delay.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Endpoints |
|---|---|---|---|---|---|
| clk_video | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 1,532 |
| clk_sdram | 0.317 (0.327) | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 3,510 |
| clk_core | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 68,991 |
| clk_usb | 0.317 (0.327) | 0.359 (0.408) | 0.359 (0.408) | 0.359 (0.408) | 1,425 |
| clk_ref | 0.359 (0.408) | 0.361 (0.409) | 0.361 (0.411) | 0.361 (0.409) | 511 |

Slack in ns, from the SDF and (in parentheses) from the JSON report. The worst
paths are direct flop-to-flop connections on the shortest route the router uses
(0.261 ns), and on seed 1 two block RAM address inputs, whose hold time is 0.086
ns.

The figure was checked by hand on the `clk_video` worst path of seed 1, from
`u_video_snapshot.req_sync.stage_TRELLIS_FF_Q` to `req_seen_TRELLIS_FF_Q.M`. The
SDF gives

```
(INTERCONNECT u_fpga.u_video_snapshot.req_sync.stage_TRELLIS_FF_Q/Q u_fpga.u_video_snapshot.req_seen_TRELLIS_FF_Q/M (261:285:310) (261:285:310))
(IOPATH CLK Q (329:362:395) (329:362:395))
(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
```

so 0.329 + 0.261 - 0.231 = 0.359 ns, the figure that the script prints. The JSON
report gives an earliest arrival of 0.639 ns at that pin, which is 0.329 + 0.310,
the maximum of the route, and 0.639 - 0.231 = 0.408 ns. `make routed-selftest`
also checks two small designs with hand-computed slacks of 0.138 ns and -0.071 ns.

## Not checked

- Clock skew. nextpnr gives the global clock networks no delay in its SDF, so
  every hold slack above assumes none between the two flops, and the crossing
  figures leave out the skew between two domains.
- Hold between clocks. Only paths launched and captured by one clock are counted.
- The whole release report was not run on this release folder, which fails on the
  gate-level smoke test anyway. Its new rows were checked with its selftest.
- The checks ran on the netlists of 31eacd2. The tree since then registers the
  capture FIFO's ready and adds flops behind its handshake synchronizers, which
  keeps the synchronizer names, but it has not been placed and routed.
