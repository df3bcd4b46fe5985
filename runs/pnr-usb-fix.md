# USB bridge in the whole design

The USB bridge had passed alone at 139 MHz to 147 MHz, but an earlier place and route of the whole design (nextpnr-ecp5 0.11, `--85k --package CABGA756 --speed 8 --placer static`) gave `clk_usb` only 94.53 MHz on seed 1 and 93.59 MHz on seed 2 against 100 MHz. Other units change between runs, so only the `clk_usb` figures and paths are compared here.

## Cause

The bridge decided WR#, RD#, OE# and the next bus state in one cycle from the FIFO pointers, the room compare of the receive FIFO and the sampled TXE# and RXF#, and the same chain then set the enable of `tx_send_ptr`. That is about ten LUTs. The FT600 pins sit at X 126, Y 10 to 31, and the placer spread the chain between them and the command logic near X 106, so routing took three quarters of the path. The run of the old bridge below shows it:

```
Info:   clk-to-q  0.40  0.40 Source u_fpga.u_usb_bridge.rx_wr_ptr_TRELLIS_FF_Q.Q
Info:    routing  1.11  3.77 Net u_fpga.u_usb_bridge.rx_pop_LUT4_Z_D_LUT4_Z_D_CCU2C_S0_S1[3] (104,48) -> (115,48)
Info:    routing  1.61  5.56 Net u_fpga.u_usb_bridge.rxf_in_n_LUT4_A_Z[2] (115,48) -> (123,29)
Info:    routing  1.33  9.86 Net u_fpga.u_usb_bridge.wr_n_next (124,29) -> (111,33)
Info:      setup  0.00  11.03 Source u_fpga.u_usb_bridge.tx_send_ptr_TRELLIS_FF_Q_4.CE
Info: 2.70 ns logic, 8.33 ns routing
```

## Fix

The pin-side bus engine is now its own module (`bvm_usb_pins`). It holds the I/O registers, both 16-word FIFOs and the bus mode, with one flop per mode. WR# and RD# are one LUT from the sampled TXE# and RXF#, because the words-waiting flag is worked out for both TXE# levels and registered, and the room and valid flags of both FIFOs are registered too. The command sequencer sees the pin engine only through those flags, has one flop per state, and takes record words through two registers before it pushes them, so the result FIFO's block RAM output no longer reaches the transmit FIFO's write port. The FT600 rules are unchanged. A new response word reaches WR# one cycle later, a mode change reaches the pins one cycle later, and the receive side stops at 11 words instead of 12 (Host protocol, FT600 interface). The out-of-context figures are in the record "USB bridge out of context", section "Pin engine split".

## Runs

The before and after rows were run on one snapshot of the working tree, copied to `build/usbfix/before_tree` and `build/usbfix/after_tree`, which differ only in `rtl/fpga/usb`. Each ran `flow/synth.sh`, then `flow/pnr.sh <netlist> <dir> N` on seeds 1 and 2 side by side and `python3 tools/pnr_report.py` on each log and report. The last two rows are `make synth BUILD=build/usbfix` on the working tree of the time, then the same steps on seeds 1 to 4.

| Run | Seed 1 | Seed 2 | Critical path of `clk_usb` |
|---|---|---|---|
| earlier run, old bridge | 94.53 MHz | 93.59 MHz | FIFO pointers, bus state and WR# into `tx_send_ptr` |
| old bridge, snapshot | 90.69 MHz, slack -1.027 ns | 87.36 MHz, slack -1.447 ns | same chain, 11.03 ns on seed 1 |
| new bridge, snapshot | 133.67 MHz, slack 2.519 ns | 134.57 MHz, slack 2.569 ns | result FIFO block RAM into the record lookahead |
| new bridge, working tree | 134.16 MHz, slack 2.546 ns | 143.72 MHz, slack 3.042 ns | result FIFO block RAM into the record lookahead |

| Run | Seed 3 | Seed 4 | Critical path of `clk_usb` |
|---|---|---|---|
| new bridge, working tree | 137.84 MHz, slack 2.745 ns | 146.26 MHz, slack 3.163 ns | result FIFO block RAM into the record lookahead |

Every run of the new bridge reported all clocks met and no hold violation.

With the new bridge the worst `clk_usb` path starts at the unregistered output of the result FIFO's block RAM and crosses three LUTs of the bridge's record lookahead, with no pin-side cell on it:

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_result_fifo.bank0.0.3.DOB5
Info:      setup  0.00  7.48 Source u_fpga.u_usb_bridge.held_frame_TRELLIS_FF_Q_4.CE
Info: 4.80 ns logic, 2.68 ns routing
```

The report of the new bridge on the snapshot, seed 1:

```
  clk_usb            133.67 MHz  target   100.00 MHz  setup slack   2.519 ns  PASS
  hold: no hold or minimum-delay violation reported
pnr_report: all clocks met, hold clean, globals as planned
```

## Not checked

The old bridge was not run on seeds 3 and 4. The block RAM clock-to-output of 4.26 ns now takes more than half of the worst path. Registering the result FIFO's output would lift it further, but that FIFO belongs to the library and was not changed. The FT600 pin timing itself (setup and hold at the pins, board delays) is still not budgeted against a datasheet.
