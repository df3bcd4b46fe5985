# Out-of-context timing of the first units

The first units in the tree were timed alone with `make ooc-<unit>`, which runs
`flow/ooc.sh` (Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5
--out-of-context --placer static --seed 1`) at about a third above each unit's
own clock, and `tools/pnr_report.py --ooc` on the result. The sources were
those in the working tree at commit 0097798 plus uncommitted work, so the
figures describe early versions of the units.

| Unit | Clock | Target (MHz) | Reached (MHz) | Setup slack (ns) | LUT4 | FF | DP16KD | Result |
|---|---|---|---|---|---|---|---|---|
| bvm_capture | clk_video | 198 | 272.93 | 1.387 | 336 | 348 | 0 | met |
| bvm_usb_bridge | clk_usb | 133 | 143.97 | 0.573 | 767 | 456 | 0 | met |
| bvm_fpga_regs | clk_core | 67 | 560.85 | 13.142 | 314 | 102 | 0 | met |
| bvm_block | clk_core | 67 | 84.10 | 3.035 | 7989 | 6849 | 36 | met |
| bvm_sdram_ctrl | clk_sdram | 178 | 145.03 | -1.277 | 539 | 406 | 0 | missed |
| bvm_speed_bridge | clk_sdram | 178 | | | | | | did not elaborate |
| bvm_video_monitor | clk_video | 198 | | | | | | did not elaborate |

## SDRAM controller below its out-of-context target

`bvm_sdram_ctrl` reached 145.03 MHz against 178 MHz. It still clears its real
clock of 133.33 MHz, by 1.40 ns, but not the third of headroom that leaves room
for the full design. The worst path runs from the command register through the
bank and row bookkeeping into the precharge decision:

```
Info:      logic  0.18  1.45 Source ba_q_LUT4_D_Z_LUT4_Z.F
Info:      logic  0.18  2.50 Source row_next_LUT4_Z_16.F
Info:      logic  0.18  6.78 Source pre_next_LUT4_Z_2_D_LUT4_B_Z_...F
Info: 1.84 ns logic, 5.06 ns routing
ERROR: Max frequency for clock 'clk': 145.03 MHz (FAIL at 178.00 MHz)
```

Nine LUT levels with 5.06 ns of routing. The path needs a pipeline stage or
fewer logic levels. The change belongs to the SDRAM unit and has not been made
or rerun.

## Units that did not elaborate

`bvm_speed_bridge` instantiates `bvm_slot_manager` and `bvm_video_monitor`
instantiates `bvm_reset_sync`, and neither module was in the tree yet, so
`read_slang` stopped with `unknown module`. Both need a rerun once the modules
land.

## Not checked

The out-of-context runs have no I/O cells, so the I/O flops were built as
fabric flops (`BVM_OOC`), and no global network was routed. Only seed 1 was
run. The block was incomplete at this point (36 of about 111 block RAMs), so
its figure says nothing yet about the full block.
