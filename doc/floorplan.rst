Floorplan
=========

The floorplan follows the pins. Video enters on the left edge, the SDRAM and
the FT600 share the right edge, and the banding block takes every column left
of a strip that the SDRAM and USB logic keeps for itself along the right edge.
Each interface unit is held beside its bank and its PLL by a placement region,
and the block region holds the block away from that strip. Coordinates below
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
and the packer gave them. The script prints the cells and sites of each region
and stops if a region would be overfull or matches no cell.

Synthesis names a flop or LUT after the net it drives. Where that net had no
name of its own, the cell's name is pieced together from a chain of other
cells (``u_fpga.u_capture_fifo.wr_req_LUT4_D_Z_..._TRELLIS_FF_Q`` is a capture
flop), and its prefix may be another unit's. The script therefore holds a flop
or LUT only when its last name segment carries at most one cell type marker (as
in ``u_capture.wr_data_TRELLIS_FF_Q_5``), and leaves the others to the placer,
which pulls them toward the flops that are held. Block RAMs and multipliers keep
their instance names and are always held.

Each interface region spans its bank's pins in Y, so that the first fabric
flop behind every I/O register has a site level with it. Its width is chosen
so that the unit fills at most about a third of the region's LUT sites and at
most half of its block RAM sites, which leaves the placer room to shorten the
unit's paths and the router spare wires. The block region takes the columns
that remain. The counts below are the packed cells whose names carry each
unit's prefix, in the design with the score engines over code steps 1 to 4,
against the sites of the region.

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
     - 434 of 2,288
     - 649 of 2,288
     - 0 of 8
     - 0 of 0
   * - ``capture_mid``
     - 56 to 64
     - 70 to 93
     - middle pipeline stage
     - 35 of 1,584
     - 66 of 1,584
     - 0 of 8
     - 0 of 0
   * - ``sdram_right``
     - 106 to 124
     - 47 to 93
     - far pipeline stage, capture FIFO, speed bridge, pixel FIFO, SDRAM
       bundle and snapshot
     - 2,147 of 6,688
     - 1,576 of 6,688
     - 6 of 14
     - 0 of 7
   * - ``usb_right``
     - 106 to 124
     - 2 to 46
     - USB bridge, result FIFO
     - 1,088 of 6,232
     - 681 of 6,232
     - 8 of 14
     - 0 of 14
   * - ``block_middle``
     - 2 to 104
     - 2 to 93
     - the block
     - 35,618 of 70,040
     - 32,695 of 70,040
     - 135 of 176
     - 59 of 132

The SDRAM region spans the 44 logic rows of bank 3 (Y 47 to 93). Its 2,147
LUT4 at a third of 8 x 44 sites per column need 19 columns (X 106 to 124), which also gives it the seven block RAM columns X 107 to 120 in
rows 70 and 82 for its six RAMs. The USB region uses the same 19 columns, so
the two form one strip. It runs from the upper-right PLL at Y 4 down to Y 46,
because the result FIFO's eight RAMs need two RAM rows (22 and 46) of seven
sites each. The USB logic fills only 17% of it.

The capture region spans the video pins and the lower-left PLL (Y 66 to 93,
26 logic rows). Its 649 flip-flops at a third of 8 x 26 sites per column need
10 columns, and it takes 11 (X 2 to 12). Its block RAM sites stay unused,
because the capture FIFO sits with the SDRAM logic.

The block region takes X 2 to 104 in every row. With the block at 35,618 LUT4
it is half full, and its 135 RAMs take 77% of the 176 sites, which is the
tightest figure of the floorplan. The block's RAMs therefore spread over all
four RAM rows. Note that a region in nextpnr is not exclusive, so the block can
still use the capture region's free sites, and the units that no region holds
(the register master, FPGA registers, trace buffer, reset sequencer and clock
monitors) are left to the placer.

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

In the first whole-design placements, the capture FIFO and the far stage were
left to the placer, which put the FIFO near X 60 and the far stage up to 32
columns from it, and a path from a handshake synchronizer through the FIFO's
combinational write ready to the far stage's enables missed 148.5 MHz. The
FIFO's flags are now registered (Clock crossings, Methods), and the regions
above keep each end of every hop in place.

Keep the first registers behind every I/O flop next to its pins, and register
any signal that must travel more than about half the die width at 133 or
148.5 MHz.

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
       --group "block=u_fpga.u_block." --group "trace=u_fpga.u_trace." \
       build/flow/seed-2/placed.svg build/flow/seed-2/placed.png

The tool also prints the cell count, centre and extent of each unit.
``tools/pnr_report.py`` prints the critical path of each clock with the
location of both ends and of its longest route, and with ``--netlist`` it
lists the synchronizer outputs whose fan-out reaches farthest through LUTs.

Placement of the committed seed
-------------------------------

The table gives the placement of seed 2 with the score engines over code steps
1 to 4 (Every clock met on four seeds with the new score engines), as the tool
prints it. A unit's cells are those whose names carry its prefix, so the odd
cell named after another unit's net widens its extent (the capture FIFO reaches
X 9 through the multiplexers in front of the pipeline stages).

.. list-table:: Unit positions, seed 2
   :header-rows: 1
   :widths: 30 12 12 14 14

   * - Unit
     - Cells
     - Centre
     - X range
     - Y range
   * - block
     - 68,527
     - 57, 47
     - 2 to 119
     - 2 to 93
   * - speed bridge and pixel FIFO
     - 3,107
     - 118, 73
     - 105 to 124
     - 57 to 92
   * - USB bridge and result FIFO
     - 1,766
     - 118, 37
     - 99 to 124
     - 21 to 49
   * - capture and near stage
     - 773
     - 8, 79
     - 4 to 17
     - 68 to 87
   * - trace buffer
     - 436
     - 112, 49
     - 93 to 124
     - 43 to 56
   * - capture FIFO
     - 407
     - 97, 80
     - 9 to 121
     - 75 to 86
   * - middle and far stages
     - 136
     - 83, 83
     - 59 to 109
     - 80 to 85
