# USB bridge out of context

The USB bridge (`bvm_usb_bridge`) was placed and routed alone to check that `clk_usb` has room above 100 MHz. The target was first 133.33 MHz, a third above the FT600 clock, and is 150 MHz since the pin engine split below, because 133 MHz alone did not hold in the whole design. Synthesis was Yosys 0.69 `synth_ecp5 -nowidelut` through `read_slang`, with the real `bvm_sync` and I/O register modules. An out-of-context run has no pads, so `syn_useioff` was removed from the I/O flops after synthesis and they were placed in the fabric. Place and route was nextpnr-ecp5 0.11 with `--85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 133.33`.

```
make usb-ooc USB_OOC_SEED=N      # N = 1 to 4, results in build/usb/ooc/seed-N
```

## Record length compare in the decision cycle

The first version decided whether a held record fits the RESULT_READ budget in the same cycle as it loaded the response registers. The compare (header length times two plus two, against the remaining budget) sat in front of the load enables of `out_word`, and seed 1 missed the target:

```
Info:   clk-to-q  0.40  0.40 Source held_header_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  7.72 Source out_word[2]_TRELLIS_FF_Q_5.CE
ERROR: Max frequency for clock 'clk_usb': 129.53 MHz (FAIL at 133.33 MHz)
```

## Fix

The fit is now computed into a register every cycle, and the sequencer spends one cycle in a new state (`CMD_RESULT_FIT`) between seeing a held record and deciding on it. The held header and the budget cannot change in that cycle, so the registered result is exact. This costs one `clk_usb` cycle per record, which the unit testbench sees as a stream rate of 0.995 words per cycle for 514-word records. The same seed then passed at 150.35 MHz. The final version, which also carries the core reset state inverted through its synchronizer and gates the FIFO read with the reset, was run on four seeds.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| Fit compared in the decision cycle | 129.53 | | | | 783 (TRELLIS_COMB) | 476 |
| Fit registered one cycle ahead | 150.35 | | | | 751 | 477 |
| Final | 145.16 | 147.69 | 140.61 | 139.00 | 749 | 477 |

Figures are post-route fmax in MHz for `clk_usb`. The seeds not run for the first two rows are left empty. LUT4 is nextpnr's count before packing, which counts a CCU2C as two (final: 555 logic, 146 carry, 32 RAM and 16 RAMW LUTs). The two 16-word buffers map to 8 TRELLIS_DPR16X4. No block RAM is used.

The worst path of the final version, seed 1, runs from the transmit buffer's write pointer through the send decision into the enables of `send_ptr`:

```
Info:   clk-to-q  0.40  0.40 Source tx_wr_ptr_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  6.89 Source tx_send_ptr_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 5.05 ns routing
Info: Max frequency for clock 'clk_usb': 145.16 MHz (PASS at 133.33 MHz)
```

The lowest seed (139.00 MHz) leaves 4% over the target.

## Register side

The `clk_core` side was synthesized the same way on seed 1 at 66.67 MHz (a third above 50 MHz). `bvm_apb_master` takes 11 LUT4 and 91 FF and reached 520.83 MHz. `bvm_fpga_regs` takes 312 LUT4 and 102 FF, most of them in the read multiplexer, and reached 560.85 MHz. `bvm_apb_decoder` is combinational and takes 114 LUT4 in Yosys.

## Against the estimate

The requirements give 3,000 LUTs and 16 EBR for the USB host bridge, registers and trace buffer. The bridge and the register side together take about 1,120 LUT4 (680 + 11 + 312 + 114, with the bridge as it is after the pin engine split below). The trace buffer is not built yet, and the result FIFO belongs to the library, so neither is counted. The 16 EBR match the 4096 x 34 result FIFO (8 DP16KD at 512 x 36) and the 2048 x 72 trace buffer (8 DP16KD), and this unit adds none.

## Not checked

The out-of-context run does not time the pins, so the paths through the I/O cell flops, the FT600 setup and hold and the board delays are timed only in the full design. The FT600 timing that the bridge relies on is assumed (see the Host protocol document). nextpnr printed no hold figures, so hold was not checked. The `clk_usb` to `clk_core` request bus is not timed here, because only one clock exists in each run. The register side was run on one seed only.

## Pin engine split

In the whole design the bridge reached only 94.53 MHz and 93.59 MHz on seeds 1 and 2 against 100 MHz. Its worst path ran from the FIFO pointers through the receive room compare, the RXF# and TXE# decode, the next bus state and WR# into the enable of `tx_send_ptr`, about ten LUTs, with hops between the FT600 pins at X 126 and the command logic near X 106. The record "USB bridge in the whole design" has those runs.

The bridge is now built in two parts that meet only at registered flags. The pin engine (`bvm_usb_pins`) holds the I/O registers, both 16-word FIFOs and the bus mode. The command sequencer stays in `bvm_usb_bridge`. The changes are these:

- The transmit FIFO's words-waiting flag (`tx_unsent`) is worked out for both TXE# levels and registered, so WR# is one LUT from the sampled TXE#. A new word waits one cycle longer before it can go out.
- The room and valid flags of both FIFOs are registered. The receive side now stops at 11 words instead of 12, to allow for the older room flag.
- Each bus mode has its own flop and the strobes follow the registered mode, so a turnaround reaches the pins one cycle after it is decided. The gaps at the pins did not change.
- The command sequencer has one flop per state. The operation is decoded when the command word is taken, unknown operations are answered from a state of their own, and the counter tests are registered or read from a sign bit.
- Record words pass through `body_low` and `body_high`, so the result FIFO's block RAM output no longer reaches the transmit FIFO's write port.

The unit testbench gave 18 passed, 0 failed after the change. A REG_READ of an FPGA register now takes 33 `clk_usb` cycles instead of 29, and the result stream runs at 0.996 words per cycle (0.995 before).

Both rows below were run with the same make rule at `--freq 150`, with `BVM_OOC` defined so that the I/O flops are plain fabric flops. The first row is the bridge as it was before the split.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | Most LUT levels |
|---|---|---|---|---|---|---|---|
| Before the split | 155.45 | 145.79 | 144.47 | 142.07 | 708 | 456 | 8 |
| After the split | 203.17 | 207.90 | 212.68 | 181.00 | 680 | 517 | 5 |

Figures are post-route fmax in MHz for `clk_usb`. LUT levels are counted on the Yosys netlist from flop to flop, with a carry chain counted as one level, by a scratch script that is not part of the repository. Before the split 129 flop inputs sat 6 to 8 levels deep. After it none is deeper than 5, and the 41 inputs at 5 levels all belong to the command sequencer's response words and to `tx_unsent`, because ABC did not keep the four-level structure of the source there.

The lowest seed, 4, now ends in the command sequencer:

```
Info:   clk-to-q  0.40  0.40 Source op_write_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  5.53 Source out_word[1]_TRELLIS_FF_Q_7.CE
Info: 1.29 ns logic, 4.23 ns routing
Info: Max frequency for clock 'clk_usb': 181.00 MHz (PASS at 150.00 MHz)
```

Not checked here, as before: pin timing, hold, and the `clk_usb` to `clk_core` request bus. The LUT4 and FF counts are nextpnr's figures from seed 1.

## Word confirmation

The pin engine now counts a received word and a record's first word only at the second beat of the FT600 clock
monitor after it (Host protocol, USB link loss), which adds two snapshot pointers, two flags and the beat input.
The same `make usb-ooc USB_OOC_SEED=N` ran on the tree of commit 3532b24, four seeds side by side, with the beat a
plain input of the out-of-context design:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| After the split | 203.17 | 207.90 | 212.68 | 181.00 | 680 | 517 |
| With the word confirmation | 210.08 | 202.02 | 206.87 | 200.76 | 694 | 532 |

Every seed passed 150 MHz. The monitor itself sits in `bvm_fpga` and is timed only in the whole design.

## Drop after reset and record check word

The pin engine now drops received words after a reset until RXF# is seen high (one flag), and the command
sequencer closes each result frame with a CRC-16 check word (a state, a 16-bit register and the CRC step on the
word being pushed). The same `make usb-ooc USB_OOC_SEED=N` ran on the tree of commit f08a29c, four seeds side by
side:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| With the word confirmation | 210.08 | 202.02 | 206.87 | 200.76 | 694 | 532 |
| With the drop and the check word | 188.22 | 199.84 | 204.67 | 186.32 | 761 | 550 |

Every seed passed 150 MHz, the lowest by 24%. On seeds 1 and 4, which lost about 20 MHz, the worst path is the
record fit compare, whose frame length is now 2L + 3, through its carry chain into `record_fits`, not the CRC
step:

```
Info:      setup  0.00  5.37 Source record_fits_TRELLIS_FF_Q.DI
Info: 1.97 ns logic, 3.40 ns routing
Info: Max frequency for clock 'clk_usb': 186.32 MHz (PASS at 150.00 MHz)
```

In the whole design the same compare became the limit. The release run of commit a4614c6 met every clock, but
`clk_usb` reached only 101.67, 105.11, 103.23 and 114.03 MHz on seeds 1 to 4 (125.88 MHz or more in release 1.1),
and the worst path on seed 1 ran from `held_header` through the sum 2L + 3 and a chain of twelve LUTs into
`record_fits`, 9.84 ns. With 2L + 2 bit 0 of the sum is constant, and synthesis had kept the compare short. The
fit is now decided as 2L + 2 < budget, which is the same test, and the cost 2L + 3 for the budget is formed off
that path (commit c8af07e):

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| Fit compared as 2L + 2 < budget | 200.28 | 188.11 | 207.25 | 206.70 | 753 | 550 |

The worst path of seed 2 now runs from a state flop into the enable of `body_left`, 5.32 ns, 4.20 ns of it routing.
The beat check is in the FT600 clock monitor and is timed only in the whole design.
