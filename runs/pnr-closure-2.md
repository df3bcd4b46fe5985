# Regions for every interface, first two attempts

After the registered FIFO flags (Registered flags of the asynchronous FIFO), the
region script was extended from the capture unit alone to every interface
(Floorplan, Regions): capture at X 1 to 12 beside bank 6, a middle capture
pipeline stage at X 56 to 64, the far stage, capture FIFO, speed bridge and pixel
FIFO at X 106 to 124, Y 47 to 93 beside bank 3, the USB bridge and result FIFO at
X 106 to 124, Y 2 to 46 beside bank 2, and the block at X 2 to 104. The capture
path gained the middle stage in `bvm_fpga`, so that the video words cross the die
in two hops of about 45 columns.

## Placer stalled on split flop and LUT pairs

The first attempt used the tree with the new score engines still uncommitted
(45,713 LUT4, 157 EBR, 60 multipliers). All four seeds stopped in the static
placer's last step for more than 15 minutes,

```
Info: Strict legalising 53692 cells...
```

and were stopped by hand. The static placer searches for a legal site for each
cell without a limit, and here it could not find one. Cells were held in regions
by their names, and synthesis names a LUT after a net, often one of another unit:
the multiplexer in front of the near stage's output register was called
`u_fpga.u_capture_fifo.wr_req_LUT4_D_Z_...` and went to the SDRAM region, while
its flop went to the capture region. A flop and the LUT on its data input are
packed into one slice, so about 130 such pairs had no legal site. The script now moves
each such LUT into its flop's region (a carry or RAM LUT keeps its region and the
flop follows it), and stops with an error if a pair is still split.

## clk_video lost to a misplaced capture flop

The second attempt ran the same tree with that rule, the record FIFO's registered
flags and the registered abort count. Every other clock gained, but clk_video
failed on every seed:

| Clock | Target | Registered flags, seeds 1 / 2 / 3 / 4 | Regions, second attempt |
|---|---|---|---|
| clk_video | 148.50 | 161.52 / 177.34 / 166.44 / 171.03 | **71.23 / 74.68 / 69.50 / 71.27** |
| clk_sdram | 133.33 | 152.39 / 157.31 / 165.43 / 160.82 | 176.90 / 168.12 / 158.81 / 162.71 |
| clk_core | 50.00 | 72.50 / 72.46 / 75.28 / 66.60 | 79.23 / 80.22 / 82.52 / 82.41 |
| clk_usb | 100.00 | 133.40 / 140.63 / 138.18 / 137.12 | 134.10 / 133.56 / 138.24 / 133.00 |
| clk_ref | 25.00 | 73.59 / 73.71 / 73.80 / 77.80 | 72.89 / 79.85 / 76.25 / 79.47 |

The run with registered flags had 40,877 LUT4 and 127 EBR, this one 45,713 LUT4
and 157 EBR with the new score engines. No seed reported a hold violation. The clk_video
path of seed 2 crossed the die three times:

```
posedge clk_video: 13.390 ns (logic 1.115, routing 12.275)
    0.395 clk-to-q (106, 76) u_fpga.u_capture_fifo.wr_req_LUT4_D_Z_CCU2C_S0_CIN_..._LUT4_D_Z_TRELLIS_FF_Q
    4.200 route (106, 76)->(10, 78) u_fpga.u_capture.error_cause_q_..._LUT4_Z_C_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_.A
    3.851 route (10, 78)->(106, 79) u_fpga.u_capture_fifo.wr_req_..._LUT4_D_Z_TR.D
    4.156 route (106, 79)->(9, 79) u_fpga.u_capture.wr_data_TRELLIS_FF_Q_5.CE
```

A capture flop whose output net had no name was called after a chain of nets that
began at the capture FIFO, so its prefix put it in the SDRAM region, 96 columns
from the capture logic it works with. The script now holds a flop or LUT by its
name only where the name comes from the net it drives (at most one cell type
marker in its last segment, as in `u_capture.wr_data_TRELLIS_FF_Q_5`), and leaves
the others to the placer. Block RAMs and multipliers keep their instance names.

Apart from that path the regions worked as intended. The pipeline hops measured
3.0 to 3.5 ns of routing from the near to the middle stage and from the middle to
the far stage, the clk_sdram critical paths stayed inside the SDRAM region (X 114
to 120, 5 to 8 LUT levels), and clk_core rose by 7 to 16 MHz, helped by the
registered ready and space of the result FIFO. The clk_usb paths run from the
result FIFO's RAM outputs (4.80 ns of it in the RAM's clock-to-out) to the USB
bridge's frame register, with 33% margin.
