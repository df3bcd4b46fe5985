Floorplan
=========

The floorplan follows the pins. Video enters at the lower left, the SDRAM
sits at the lower right and the FT600 at the upper right, and the banding
block fills the middle of the die, where it can reach the block RAM and
multiplier rows from both sides. Coordinates below are nextpnr tile
coordinates of the LFE5U-85F (X 0 to 126 from left to right, Y 0 to 95 from
top to bottom).

Device resources
----------------

On this device the block RAMs and multipliers lie in rows that span the die,
not in columns:

.. list-table:: Hard blocks by row
   :header-rows: 1
   :widths: 18 14 14 18

   * - Resource
     - Rows (Y)
     - Per row
     - X range
   * - DP16KD block RAM
     - 22, 46, 70, 82
     - 52
     - 4 to 120
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 4 to 119
   * - EHXPLLL
     - 4, 94
     - 2
     - corners
   * - DCCA
     - 0, 46, 95
     - 12, 28, 16
     - centre and both edges

Units
-----

.. list-table:: Intended placement
   :header-rows: 1
   :widths: 30 14 56

   * - Unit
     - Clock
     - Region
   * - video capture and luma packer
     - clk_video
     - left edge, Y 70 to 92, next to the bank 6 pins (X 0, Y 71 to 92) and
       the lower-left PLL (X 2, Y 94). Its two FIFO RAMs at the left end of
       block RAM rows 70 and 82.
   * - SDRAM controller and speed bridge
     - clk_sdram
     - right edge, Y 46 to 92, next to the bank 3 pins (X 126, Y 47 to 92)
       and the lower-right PLL (X 124, Y 94). Its eight RAMs at the right end
       of rows 70 and 82.
   * - USB bridge, registers and trace buffer
     - clk_usb, clk_core
     - right edge, Y 10 to 34, next to the bank 2 pins (X 126, Y 11 to 32)
       and the upper-right PLL (X 125, Y 4). The result FIFO and the eight
       trace RAMs at the right end of row 22.
   * - banding block (decimators, scale pipelines, score engines, pooling)
     - clk_core
     - the middle of the die, X 20 to 110, using the middle of all four block
       RAM rows and the three multiplier rows
   * - reset sequencer and clock monitors
     - clk_ref
     - left to the placer, because clk_ref is on a global network
   * - board reset and LEDs
     - asynchronous
     - top edge, bank 0 (X 6 to 11, Y 0)

The block needs about 111 of the 208 block RAMs, which is more than the middle
half of the four rows holds, so its scale-0 stores reach toward both ends of
the rows. The capture FIFO and the SDRAM RAMs take the ends of the two lower
rows and the USB side takes the right end of the top row. The block's 92
multipliers fit in the middle 31 places of each multiplier row.

Crossing the die
----------------

The video pins are on the left and the SDRAM pins on the right, so the
capture FIFO carries every pixel word across the die. In a trial placement
with a stand-in core, the placer pulled video logic toward the SDRAM side and
one net from a video input flop at X 0 to logic at X 120 took 6.31 ns of
routing, which failed 148.5 MHz. Keep the first registers behind every I/O
flop in the unit next to its pins, and register any signal that must travel
more than about half the die width at 133 or 148.5 MHz. The Gray-coded
pointers of the capture FIFO cross the die through their synchronizers, where
a long route only eats into the settling time of the first synchronizer stage.

nextpnr has no region constraint in the LPF. Regions are set instead by
``flow/place_regions.py``, which the place-and-route script passes to nextpnr
with ``--pre-place``. It holds one region, which keeps the capture unit and the
first of its two pipeline stages in X 1 to 24, Y 66 to 93, beside the video pins.
The second stage and the capture FIFO are left to the placer, so the path across
the die runs from flop to flop.

Viewing a placement
-------------------

Every ``make pnr-seed-N`` run writes ``placed.png`` beside its log. It shows
every bel as a grey dot and every used bel in red, with the cells of the ten
largest units in their own colours, and the tool prints a table of the cell
count, centre and extent of each unit:

.. code-block:: sh

   python3 tools/placement_png.py --netlist build/flow/seed-1/routed.json \
       build/flow/seed-1/placed.svg build/flow/seed-1/placed.png

Placement so far
----------------

The first whole-design placements (Whole-design place and route, first runs)
pulled the capture unit to the right, next to the capture FIFO and the SDRAM side,
far from its pins at X 0, and clk_video failed. The capture unit is now held on the
left by the region above, with two registered-ready stages (``bvm_pipe_stage``)
between it and the capture FIFO. The placement of seed 1 of the four-seed run
(Four seeds after the USB bridge split, scale 0 only, no trace buffer) is below.

.. list-table:: Unit positions, four-seed run, seed 1
   :header-rows: 1
   :widths: 34 10 12 14 14

   * - Unit
     - Cells
     - Centre
     - X range
     - Y range
   * - u_block
     - 13315
     - 62, 39
     - 10 to 101
     - 20 to 68
   * - u_speed_bridge
     - 2836
     - 88, 73
     - 60 to 124
     - 47 to 89
   * - u_usb_bridge
     - 1161
     - 94, 51
     - 81 to 124
     - 23 to 67
   * - u_capture
     - 657
     - 18, 71
     - 5 to 24
     - 66 to 89
   * - u_result_fifo
     - 576
     - 90, 45
     - 80 to 100
     - 39 to 52
   * - u_pixel_fifo
     - 275
     - 85, 67
     - 79 to 90
     - 65 to 74

The three PLLs sit at X 2 Y 94, X 124 Y 94 and X 125 Y 4, 91 I/O registers are in
IOLOGIC sites next to their pins, and six clocks are on global networks. The USB
bridge spreads from its pins at X 126 toward the middle of the die, which the split
into a pin engine and a command sequencer tolerates. This placement has the block
with scale 0 only, so it will change when scales 1 to 4 are built.
