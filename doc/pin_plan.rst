Pin and bank plan
=================

The prototype uses 114 of the 365 user I/O of the LFE5U-85F in the CABGA756
package. The 1.8 V video receiver sits alone on the left side of the device in
bank 6, and bank 7 above it is also held at 1.8 V, so that no 3.3 V signal
shares a bank with the receiver. The SDRAM and the FT600 bridge share the right
side at 3.3 V: the SDRAM and the 25 MHz oscillator in bank 3, the FT600 in bank
2. The board reset button and the four LEDs are in bank 0 on the top edge.

Every pin name, bank and pin function below comes from the Trellis database for
the LFE5U-85F (``iodb.json``, package CABGA756, and its ``pio_metadata``). The
constraints file ``constr/bvm_top.lpf`` carries the same sites and I/O
standards, and ``tools/check_constraints.py`` fails if the two disagree (see
`Checking the constraints`_).

Banks
-----

.. list-table:: Bank table
   :header-rows: 1
   :widths: 8 10 60

   * - Bank
     - VCCIO
     - Signals
   * - 0
     - 3.3 V
     - btn_rst_n, led[3:0]
   * - 1
     - 3.3 V
     - none
   * - 2
     - 3.3 V
     - usb_clk, usb_data[15:0], usb_be[1:0], usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n, usb_gpio[1:0]
   * - 3
     - 3.3 V
     - osc_clk25, sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_ba[1:0], sdr_a[12:0], sdr_dqm[3:0], sdr_dq[31:0]
   * - 4
     - 3.3 V
     - none
   * - 6
     - 1.8 V
     - vid_clk, vid_y[9:0], vid_c[9:0], vid_lock, vid_rst_n
   * - 7
     - 1.8 V
     - none
   * - 8
     - 3.3 V
     - none

Bank 8 holds the configuration pins and is left to the configuration flash.
Banks 1 and 4 are unused. Their VCCIO is a board choice and carries no
signal of this design.

The pin count of each used bank is enough for its interface, so nothing
overflows into a neighbouring bank:

.. list-table:: Bank capacity
   :header-rows: 1
   :widths: 8 10 12 12 10

   * - Bank
     - Pins
     - Kept free
     - Available
     - Used
   * - 0
     - 56
     - 0
     - 56
     - 5
   * - 2
     - 48
     - 2
     - 46
     - 28
   * - 3
     - 64
     - 2
     - 62
     - 58
   * - 6
     - 64
     - 2
     - 62
     - 23

The pins kept free are the VREF1 pin of each DQS bank (J26, V29, V4) and the
complement side of each PLL input pair (D28, AE32, AE1), so that a later
revision can still use a reference voltage or a differential clock there.
Bank 3 is the tightest, with 57 SDRAM pins and the oscillator in 62 available
pins, which leaves four spare.

Clock pins
----------

Each external clock enters on the true side of a dedicated PLL input pair at
the corner of its PLL, so the PLL is fed without fabric or global routing:

.. list-table:: Clock input pins
   :header-rows: 1
   :widths: 14 8 8 20 20

   * - Port
     - Site
     - Bank
     - Pin function
     - PLL
   * - vid_clk
     - AD1
     - 6
     - LLC_GPLL0T_IN
     - lower left (EHXPLL_LL)
   * - osc_clk25
     - AD32
     - 3
     - LRC_GPLL0T_IN
     - lower right (EHXPLL_LR)
   * - usb_clk
     - C28
     - 2
     - URC_GPLL0T_IN
     - upper right (EHXPLL_UR)

The PLL sites are fixed in ``bvm_top`` with ``BEL`` attributes, and nextpnr
places a PLL at the same corner by itself when its input comes from a
dedicated pin.

Grouping
--------

Buses are kept inside DQS groups of four PIO rows, which are adjacent balls
and share an I/O tile column. In bank 6 the luma bus (vid_y) fills group LDQ89
next to the pixel clock and the chroma bus (vid_c) fills group LDQ77 together
with vid_lock and vid_rst_n. In bank 3 each SDRAM byte lane (eight DQ and its
DQM) has a group of its own, RDQ53 for byte 0 down to RDQ89 for byte 3, and the
address and command pins take the rest of each group. In bank 2 the FT600 data
bus starts in group RDQ17 next to its clock and the byte enables and control
pins follow in group RDQ29.

I/O settings
------------

Inputs have no pull resistor, except that btn_rst_n, usb_txe_n, usb_rxf_n
and usb_wakeup_n are pulled up and vid_lock and usb_gpio are pulled down, so
that an open button or an unpowered bridge or receiver reads as inactive. The
SDRAM and FT600 outputs and bidirectional pins drive 8 mA with fast slew. The
LEDs and usb_reset_n drive 4 mA with slow slew, and vid_rst_n uses slow slew
at the default drive, because nextpnr sets the drive strength only on 3.3 V
pins.

Every interface register is placed in the I/O cell: input flops, output
flops and the tristate flop of each bidirectional pin are IOLOGIC flops, and
sdr_clk comes from an output DDR cell (see the I/O timing document).

Pin table
---------

Bus bits are listed one per row, as they appear in the constraints file.

.. list-table:: Pin table
   :header-rows: 1
   :widths: 16 8 6 12 8 30

   * - Port
     - Site
     - Bank
     - I/O standard
     - Direction
     - Notes
   * - vid_clk
     - AD1
     - 6
     - LVCMOS18
     - in
     - LLC_GPLL0T_IN, video PLL input
   * - vid_y[0]
     - AB3
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[1]
     - AB4
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[2]
     - AC5
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[3]
     - AD4
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[4]
     - W2
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[5]
     - Y1
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[6]
     - AD3
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[7]
     - AE3
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[8]
     - AC3
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_y[9]
     - AB2
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ89
   * - vid_c[0]
     - Y7
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[1]
     - Y6
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[2]
     - Y5
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[3]
     - W5
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[4]
     - Y4
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[5]
     - W4
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[6]
     - AB7
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[7]
     - AC6
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[8]
     - AB5
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_c[9]
     - AB6
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_lock
     - AC7
     - 6
     - LVCMOS18
     - in
     - DQS group LDQ77
   * - vid_rst_n
     - AD7
     - 6
     - LVCMOS18
     - out
     - DQS group LDQ77
   * - osc_clk25
     - AD32
     - 3
     - LVCMOS33
     - in
     - LRC_GPLL0T_IN, system PLL input
   * - sdr_dq[0]
     - P28
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[1]
     - P29
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[2]
     - R26
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[3]
     - T26
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[4]
     - R27
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[5]
     - T27
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[6]
     - U27
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dq[7]
     - U26
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ53
   * - sdr_dqm[0]
     - R29
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ53
   * - sdr_dq[8]
     - P31
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[9]
     - P30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[10]
     - R30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[11]
     - T30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[12]
     - N32
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[13]
     - P32
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[14]
     - U31
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dq[15]
     - U30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ65
   * - sdr_dqm[1]
     - R32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_dq[16]
     - Y26
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[17]
     - Y27
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[18]
     - Y28
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[19]
     - W28
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[20]
     - Y29
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[21]
     - W29
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[22]
     - AB26
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dq[23]
     - AC27
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ77
   * - sdr_dqm[2]
     - AB28
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_dq[24]
     - AB30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[25]
     - AB29
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[26]
     - AC28
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[27]
     - AD29
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[28]
     - W31
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[29]
     - Y32
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[30]
     - AD30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dq[31]
     - AE30
     - 3
     - LVCMOS33
     - inout
     - DQS group RDQ89
   * - sdr_dqm[3]
     - AC30
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ89
   * - sdr_clk
     - AB31
     - 3
     - LVCMOS33
     - out
     - output DDR cell, clk_sdram_pin
   * - sdr_cke
     - AC31
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ89
   * - sdr_cs_n
     - AE31
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ89
   * - sdr_ras_n
     - AB32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ89
   * - sdr_cas_n
     - AC32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ89
   * - sdr_we_n
     - AB27
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_ba[0]
     - AC26
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_ba[1]
     - AD26
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_a[0]
     - AD27
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_a[1]
     - AE27
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_a[2]
     - AE28
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_a[3]
     - AE29
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ77
   * - sdr_a[4]
     - T31
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[5]
     - W30
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[6]
     - Y30
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[7]
     - T32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[8]
     - U32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[9]
     - V32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[10]
     - W32
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ65
   * - sdr_a[11]
     - T28
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ53
   * - sdr_a[12]
     - T29
     - 3
     - LVCMOS33
     - out
     - DQS group RDQ53
   * - usb_clk
     - C28
     - 2
     - LVCMOS33
     - in
     - URC_GPLL0T_IN, USB PLL input and FT600 clock monitor
   * - usb_data[0]
     - C29
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[1]
     - C30
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[2]
     - D29
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[3]
     - E29
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[4]
     - F29
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[5]
     - F28
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[6]
     - B32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[7]
     - C31
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[8]
     - D30
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[9]
     - D31
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[10]
     - F30
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[11]
     - E30
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[12]
     - C32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[13]
     - D32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ17
   * - usb_data[14]
     - F31
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ29
   * - usb_data[15]
     - E32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ29
   * - usb_be[0]
     - F32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ29
   * - usb_be[1]
     - H32
     - 2
     - LVCMOS33
     - inout
     - DQS group RDQ29
   * - usb_txe_n
     - H31
     - 2
     - LVCMOS33
     - in
     - DQS group RDQ29
   * - usb_rxf_n
     - H30
     - 2
     - LVCMOS33
     - in
     - DQS group RDQ29
   * - usb_wr_n
     - J30
     - 2
     - LVCMOS33
     - out
     - DQS group RDQ29
   * - usb_rd_n
     - K30
     - 2
     - LVCMOS33
     - out
     - DQS group RDQ29
   * - usb_oe_n
     - K31
     - 2
     - LVCMOS33
     - out
     - DQS group RDQ29
   * - usb_reset_n
     - J32
     - 2
     - LVCMOS33
     - out
     - DQS group RDQ29
   * - usb_wakeup_n
     - K32
     - 2
     - LVCMOS33
     - in
     - DQS group RDQ29
   * - usb_gpio[0]
     - L32
     - 2
     - LVCMOS33
     - in
     - DQS group RDQ29
   * - usb_gpio[1]
     - L31
     - 2
     - LVCMOS33
     - in
     - DQS group RDQ29
   * - btn_rst_n
     - A2
     - 0
     - LVCMOS33
     - in
     - 
   * - led[0]
     - A3
     - 0
     - LVCMOS33
     - out
     - 
   * - led[1]
     - A4
     - 0
     - LVCMOS33
     - out
     - 
   * - led[2]
     - A5
     - 0
     - LVCMOS33
     - out
     - 
   * - led[3]
     - D7
     - 0
     - LVCMOS33
     - out
     - 


Checking the constraints
------------------------

Run ``make constraints-check``. It reads ``constr/bvm_top.lpf``, the port
list of ``rtl/fpga/bvm_top.sv``, the pin and bank tables above, the clock
table of the clock plan and the Trellis database, and fails unless every port
has exactly one site and one I/O standard, every site is a CABGA756 ball in
the bank that this table names, every standard agrees with the table and with
the VCCIO of its bank, banks 6 and 7 carry only 1.8 V standards, each clock
input sits on the PLL input pin that the clock pin table names, every
``FREQUENCY`` agrees with the clock table and every line of the constraints
file is understood. ``make constraints-check-test`` plants faults in copies of
these files and passes only if the check catches each one.

A pack-only run of nextpnr reads neither bank voltages nor timing, which is
why this check exists.
