Floorplan
=========

The floorplan follows the pins. Video enters on the left edge, the SDRAM and
the FT600 share the right edge, and the banding block takes every column left
of two strips along the right edge: one that the SDRAM and USB logic keeps for
itself beside the pins, and a control strip left of it for the register bus,
the trace buffer and the unpacker. Each interface unit is held beside its bank
and its PLL by a placement region, and the block region holds the block away
from both strips. Coordinates below
are nextpnr tile coordinates of the LFE5U-85F (X 0 to 126 from left to right,
Y 0 to 95 from top to bottom).

Device resources
----------------

Logic tiles fill X 2 to 124 in every row from Y 2 to 93 except the seven rows
of hard blocks, so a region of W columns and H logic rows holds 8 x W x H LUT4
and as many flip-flops. The block RAMs and multipliers lie in rows that span
the die:

.. list-table:: Hard blocks
   :header-rows: 1
   :widths: 18 18 12 30

   * - Resource
     - Rows (Y)
     - Per row
     - Columns (X)
   * - DP16KD block RAM
     - 22, 46, 70, 82
     - 52
     - 4 to 120, four in every nine columns
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 4 to 119, in pairs
   * - EHXPLLL
     - 4, 94
     - 2
     - X 1 and 125 at Y 4, X 2 and 124 at Y 94

The pins of each interface, as placed from the constraints file:

.. list-table:: Pins by interface
   :header-rows: 1
   :widths: 26 14 20 26

   * - Interface
     - Bank
     - Pins
     - PLL
   * - video receiver
     - 6
     - X 0, Y 71 to 92
     - lower left, X 2 Y 94
   * - SDRAM and 25 MHz oscillator
     - 3
     - X 126, Y 47 to 92
     - lower right, X 124 Y 94
   * - FT600
     - 2
     - X 126, Y 11 to 32
     - upper right, X 125 Y 4
   * - board reset and LEDs
     - 0
     - X 6 to 11, Y 0
     - none

Regions
-------

``flow/place_regions.py`` sets the regions. The place-and-route script passes
it to nextpnr with ``--pre-place``, so it runs after packing and before
placement. A cell is held in the first region whose name prefix matches it,
and I/O cells, PLLs and clock buffers keep the sites that the constraints file
and the packer gave them. The script prints the cells and sites of each region,
the number of cells that it holds and the number that it leaves to the placer,
and it stops if a region would be overfull or matches no cell.

Synthesis names a flop, LUT or multiplier after the net it drives. Where that
net had no name of its own, the cell's name is pieced together from a chain of
other cells (``u_fpga.u_capture_fifo.wr_req_LUT4_D_Z_..._TRELLIS_FF_Q`` is a
capture flop), and its prefix may be another unit's. The script therefore holds
such a cell only when its last name segment carries at most one cell type
marker (as in ``u_capture.wr_data_TRELLIS_FF_Q_5``), and leaves the others to
the placer, which pulls them toward the cells that are held. Block RAMs keep
their instance names and are always held. Two of the block's multipliers are
named after nets of the result FIFO, and before this rule covered multipliers
they were held in the USB region (at X 106 and 109, Y 34 in release 2.1).
The read-back FIFO is the exception: every one of its cells is held, because a
level LUT of its write side that is left to the placer drifts toward its read
side in the other region.

The placer moves a carry chain whole, so the script gives every cell of a chain
one region. The packer adds feed-in cells to most chains (``$nextpnr_CCU2C_N``),
whose names carry no unit at all. A chain takes the region of most of its held
cells, and a chain with no held cell takes the region that most of its cell
names match. This rule places 17,266 carry cells, nearly all of the packer's
4,964 feed-in cells among them, which were in no region before.

Each interface region spans its bank's pins in Y, so that the first fabric
flop behind every I/O register has a site level with it. Its width is chosen
so that the unit fills at most about a third of the region's LUT sites and at
most half of its block RAM sites, which leaves the placer room to shorten the
unit's paths and the router spare wires. The control region lies between the
block and the interface strip, and the block region takes the columns that
remain. The counts below are the cells that the script holds, as it prints them
for the design with held frames (release 2.2), against the sites of the region.
The script holds 63,508 of the 86,812 logic, RAM and multiplier cells and leaves
23,304 to the placer.

.. list-table:: Placement regions
   :header-rows: 1
   :widths: 15 13 10 30 8 8 8 8

   * - Region
     - X
     - Y
     - Cells
     - LUT4
     - FF
     - EBR
     - MULT
   * - ``capture_left``
     - 1 to 12
     - 66 to 93
     - capture unit, near pipeline stage, video-side status counters,
       video bundle and snapshot
     - 334 of 2,288
     - 557 of 2,288
     - 0 of 8
     - 0 of 0
   * - ``capture_mid``
     - 56 to 64
     - 70 to 93
     - middle pipeline stage, video reset and capture flush flops
     - 35 of 1,584
     - 68 of 1,584
     - 0 of 8
     - 0 of 0
   * - ``sdram_right``
     - 106 to 124
     - 47 to 93
     - far pipeline stage, capture FIFO, speed bridge, SDRAM bundle and
       snapshot, the write sides and RAMs of the pixel FIFO, the write side
       of the read-back FIFO and the receiving side of the read-back request
     - 1,596 of 6,688
     - 1,230 of 6,688
     - 6 of 14
     - 0 of 7
   * - ``usb_right``
     - 106 to 124
     - 2 to 46
     - USB bridge, result FIFO, the read side and RAMs of the read-back
       FIFO and the sending side of the read-back request
     - 1,187 of 6,232
     - 922 of 6,232
     - 10 of 14
     - 0 of 14
   * - ``control``
     - 96 to 105
     - 2 to 93
     - register master and decoder, FPGA registers, trace buffer, unpacker
       and the read side of the pixel FIFO
     - 632 of 6,800
     - 554 of 6,800
     - 8 of 20
     - 0 of 15
   * - ``block_middle``
     - 2 to 95
     - 2 to 93
     - the block
     - 25,083 of 63,920
     - 31,072 of 63,920
     - 135 of 160
     - 16 of 120

The SDRAM region spans the 44 logic rows of bank 3 (Y 47 to 93). Its 19
columns (X 106 to 124) were sized for 2,147 LUT4 at a third of 8 x 44 sites per
column, and they give the region the seven block RAM columns X 107 to 120 in
rows 70 and 82. With the read-back reader the SDRAM units have grown to about
2,770 LUT4 (the speed bridge 2,280, the capture FIFO 310), which fills 41% of
the region. The USB region uses the same 19 columns, so the two form one strip.
It runs from the upper-right PLL at Y 4 down to Y 46, because the result FIFO's
eight RAMs and the read-back FIFO's two need two RAM rows (22 and 46) of seven
sites each. The USB units take 1,742 LUT4, 28% of the region.

Each FIFO and request crossing between the two strips is split by clock. The
read-back FIFO's write side (the cells named ``wr_``) stays beside the
read-back reader in the SDRAM region, and its read side and its two RAMs sit
in the USB region, where the RAM's output reaches the bridge over a few
columns. The request crossing is split the same way, with the toggle and the
held fields beside the bridge and the synchronizer and the received fields
beside the reader. In release 2.1 the read-back FIFO was in no region and the
placer put its RAMs at X 46, 58 columns from the bridge.

The control region holds the units on ``clk_core`` that serve the register
bus and the block's input: the register master and decoder, the FPGA
registers, the trace buffer, the unpacker and the read side of the pixel
FIFO, about 1,700 LUT4 in all (25% of the region). Its 10 columns (X 96 to 105)
lie between the block and the strip, so the register bus reaches the USB
bridge, the unpacker's pixels reach the block, and the pixel FIFO's RAMs in
the SDRAM region reach the unpacker each over a few columns. The trace
buffer's eight RAMs take 8 of the region's 20 RAM sites, in columns X 96 to
105.

The capture region spans the video pins and the lower-left PLL (Y 66 to 93,
26 logic rows). Its 571 flip-flops at a third of 8 x 26 sites per column need
9 columns, and it takes 11 (X 2 to 12). Its block RAM sites stay unused,
because the capture FIFO sits with the SDRAM logic.

The block region takes X 2 to 95 in every row. With the block at 36,250 LUT4
it is 57% full, and its 135 RAMs take 84% of the 160 sites,
which is the tightest figure of the floorplan. The block's RAMs therefore
spread over all four RAM rows. Note that a region in nextpnr is not exclusive,
so the block can still use the capture region's free sites, and the units that
no region holds (the reset sequencer and the clock monitors) are left to the
placer.

A flip-flop and the LUT on its data input are packed into one slice, and the
placer cannot legalise such a pair when the two are held in different regions.
The script therefore moves each LUT that feeds a held flip-flop into the
flip-flop's region (the multiplexer in front of a pipeline stage's output
register may be named after the capture FIFO). Carry and RAM LUTs keep their
region, because their chains must stay whole, and the flip-flop follows them.
The script stops with an error if a pair is still split, since the placer would
otherwise search for ever.

Crossing the die
----------------

The video pins are on the left and the SDRAM pins on the right, so every
pixel word crosses the die once. The crossing is made in the video clock,
before the capture FIFO. Three ``bvm_pipe_stage`` registers carry the 36-bit
word and its valid: the near stage beside the capture unit, the middle stage
at X 56 to 64 and the far stage in the SDRAM region beside the FIFO. Each
stage takes its ready from a flop, so every hop of about 45 columns runs from
a flop to a flop or through one LUT into a clock enable. The capture FIFO then
has both of its sides in the SDRAM region. Its write side, its Gray pointers
and its handshake flags stay beside the speed bridge, and its read data reaches
the frame writer over a few columns.

The video reset (``rst_video``) and the capture flush (``capture_flush``)
are single flops whose loads lie at both ends of the crossing. The script
holds both in the middle stage's region, so that neither hop is longer than
about 50 columns. Left to the placer, they were put near X 105, and the hop to
the capture unit at X 6 took up to 4.7 ns of routing.

In the first whole-design placements, the capture FIFO and the far stage were
left to the placer, which put the FIFO near X 60 and the far stage up to 32
columns from it, and a path from a handshake synchronizer through the FIFO's
combinational write ready to the far stage's enables missed 148.5 MHz. The
FIFO's flags are now registered (Clock crossings, Methods), and the regions
above keep each end of every hop in place.

Keep the first registers behind every I/O flop next to its pins, and register
any signal that must travel more than about half the die width at 133 or
148.5 MHz.

A block RAM read without its output register takes 4.26 ns from the clock to
its data in nextpnr's model of this speed grade, which is 43% of a ``clk_usb``
period. The USB bridge therefore takes the read-back FIFO's output straight
into a register stage and decides on the staged entry, and it copies a result
FIFO word into its held frame and header one cycle after the pop, so that the
RAM output of either FIFO reaches only flop inputs and the valid flags. The
8,192-word result FIFO of release 2.3 registers each bank's read data beside its
RAMs, after the RAM's own read register, and offers the selected word through a
skid register, so its RAMs may sit in the control strip's RAM columns of rows 22
and 46 (region ``usb_ram``, X 96 to 124, Y 2 to 46), which they share with the
USB strip. Keep the same rule for any new block RAM whose data reaches a decision
at 100 MHz or more.

A carry chain that holds no cell named by its own net takes the region of the
held cells that drive it or take its outputs, and only when it has no held
neighbour the region that its pieced names match. Release 2.3 added this rule
after the register bus's address and data compares, whose cells synthesis had
named after the video bundle, were placed beside capture at the other edge of the
die and cut ``clk_core`` to 51.7 MHz (Whole-design place and route for release
2.3).

Viewing a placement
-------------------

Every ``make pnr-seed-N`` run writes ``placed.png`` beside its log. It shows
every bel as a grey dot and every used bel in red, with the cells of the ten
largest units in their own colours and their names in a legend. With
``--group`` the units are named by you, and with ``--regions`` the rectangles
of the region script are outlined:

.. code-block:: sh

   python3 tools/placement_png.py --netlist build/flow/seed-2/routed.json \
       --regions flow/place_regions.py \
       --group "capture=u_fpga.u_capture.,u_fpga.u_capture_stage_near." \
       --group "pipeline stages=u_fpga.u_capture_stage_mid.,u_fpga.u_capture_stage_far." \
       --group "capture fifo=u_fpga.u_capture_fifo." \
       --group "speed bridge=u_fpga.u_speed_bridge.,u_fpga.u_pixel_fifo." \
       --group "usb bridge=u_fpga.u_usb_bridge.,u_fpga.u_result_fifo." \
       --group "read-back fifo=u_fpga.u_readback_fifo.,u_fpga.u_readback_request." \
       --group "control=u_fpga.u_apb_,u_fpga.u_fpga_regs.,u_fpga.u_unpacker." \
       --group "block=u_fpga.u_block." --group "trace=u_fpga.u_trace." \
       build/flow/seed-2/placed.svg build/flow/seed-2/placed.png

The tool also prints the cell count, centre and extent of each unit.
``tools/pnr_report.py`` prints the critical path of each clock with the
location of both ends and of its longest route, and with ``--netlist`` it
lists the synchronizer outputs whose fan-out reaches farthest through LUTs.

Placement of the committed seed
-------------------------------

The table gives the placement of seed 2 of the design with held frames
(release 2.2), as the tool prints it with the groups above. A unit's cells are
those whose names carry its prefix, so the odd cell named after another unit's
net widens its extent (the capture FIFO reaches X 4 through the multiplexers in
front of the pipeline stages, and the control units reach X 7).

.. list-table:: Unit positions, seed 2
   :header-rows: 1
   :widths: 30 12 12 14 14

   * - Unit
     - Cells
     - Centre
     - X range
     - Y range
   * - block
     - 69,263
     - 52, 47
     - 2 to 118
     - 2 to 93
   * - speed bridge and pixel FIFO
     - 4,001
     - 116, 63
     - 104 to 124
     - 45 to 89
   * - USB bridge and result FIFO
     - 2,585
     - 114, 32
     - 79 to 124
     - 17 to 46
   * - control units (register master, FPGA registers, unpacker)
     - 2,018
     - 101, 56
     - 7 to 117
     - 23 to 72
   * - capture and near stage
     - 731
     - 6, 74
     - 2 to 13
     - 65 to 85
   * - trace buffer
     - 581
     - 102, 42
     - 63 to 109
     - 22 to 70
   * - capture FIFO
     - 440
     - 85, 76
     - 4 to 117
     - 68 to 82
   * - read-back FIFO and request crossing
     - 364
     - 119, 46
     - 108 to 124
     - 39 to 52
   * - middle and far stages
     - 136
     - 84, 76
     - 60 to 108
     - 73 to 81
