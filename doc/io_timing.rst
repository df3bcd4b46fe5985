I/O timing
==========

Every synchronous pin of the prototype is registered in its I/O cell. Inputs
are taken by the IOLOGIC input flop, outputs leave from the IOLOGIC output
flop, the tristate control of each bidirectional pin comes from the IOLOGIC
tristate flop, and ``sdr_clk`` is forwarded by an output DDR cell. The delay
from each flop to its ball is therefore fixed by the device and does not
depend on placement, and the budgets below hold for every seed.

Three interfaces have a budget: the video input at 148.5 MHz, the SDRAM at
133.33 MHz and the FT600 at 100 MHz. Each budget combines device figures from
the Trellis timing database, the phase settings of the PLLs in ``bvm_top``,
and figures of the external parts, the board and the clock network that are
assumed. A margin is the slack left after the requirement. With the default
phase settings every margin is positive. ``tools/io_budget.py`` recomputes
them all (see `Checking the budgets`_).

Device figures
--------------

The device figures come from the Trellis database installed with the tools,
``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``. Its
entries are in picoseconds with three corners, and Min and Max below are the
first and the last corner. Setup and hold are taken against the rising edge
of CLK.

.. list-table:: Device figures, speed grade 8, from cells.json (ns)
   :header-rows: 1
   :widths: 26 24 18 8 8

   * - Figure
     - Cell type
     - Arc
     - Min
     - Max
   * - input flop setup
     - IOLOGIC:MODE=IREG
     - setup of DI
     - 0.317
     - 0.317
   * - input flop hold
     - IOLOGIC:MODE=IREG
     - hold of DI
     - 0.258
     - 0.258
   * - output flop, clock to output
     - IOLOGIC:MODE=OREG
     - CLK to IOLDO
     - 1.018
     - 1.018
   * - tristate flop, clock to enable
     - IOLOGIC:MODE=TSREG
     - CLK to IOLTO
     - 0.763
     - 0.763
   * - output DDR, clock to output
     - IOLOGIC:MODE=ODDRX1F
     - CLK to IOLDO
     - 0.739
     - 0.743
   * - 1.8 V input buffer
     - PIO:IOTYPE=LVCMOS18
     - PAD to PADDI
     - 1.145
     - 1.237
   * - 3.3 V input buffer
     - PIO:IOTYPE=LVCMOS33
     - PAD to PADDI
     - 0.921
     - 0.970
   * - 3.3 V output buffer
     - PIO:IOTYPE=LVCMOS33
     - PADDO to PAD
     - 1.819
     - 2.193
   * - 3.3 V output enable
     - PIO:IOTYPE=LVCMOS33
     - PADDT to PAD
     - 2.113
     - 2.542

What the database lacks
~~~~~~~~~~~~~~~~~~~~~~~

The database has no figure for three parts of the paths:

* the PLL (``cells.json`` has no EHXPLLL cell),
* the global clock network (``cells.json`` has no DCCA cell, and
  ``interconnect.json`` in the same folder holds only the fabric's routing
  arcs, such as ``span2he_to_a``, with no global, PLL or I/O wire),
* the dedicated wires between a PIO and its IOLOGIC.

nextpnr does not fill the gap. A routed trial of the video PLL driving one
input flop on ``vid_y[0]`` and one output flop on ``led[0]``, read back with a
post-route script through ``getNetinfoRouteDelay``, gave 0 ns on the global
network from the DCCA to every flop, 0.15 ns from CLKOS to the DCCA, 0.25 ns
from the ``vid_clk`` buffer to CLKI, and 0.05 ns and 0.10 ns on the PIO to
IOLOGIC wires. These are the router's nominal figures, not characterised
delays.

The budgets treat the gaps as follows. The delay from a clock ball to the I/O
flops, D\ :sub:`clk`, is split into the clock ball's own input buffer, which
is taken from the database, and D\ :sub:`net`, the PLL's static offset and
the global network together, which is *assumed* to lie between 0.0 and
1.5 ns. Each PLL feeds back from CLKOP inside the PLL, so the feedback does
not cancel the global network, and nextpnr keeps CLKFB off the global network
in any case. The SDRAM budget does not depend on D\ :sub:`net`, because its
data flops and the ``sdr_clk`` DDR cell are clocked by two outputs of one PLL
over two global networks, so only the skew between the two networks counts,
*assumed* to be at most 0.3 ns. The PIO to IOLOGIC wires are taken as 0 ns.
An input wire of d ns takes d from each input setup margin. An output wire
of d ns takes d from the FT600 output setup margins, and cancels in the SDRAM
command and write data checks, because ``sdr_clk`` leaves through the same
kind of wire.

Assumed figures
---------------

These figures come from no data sheet of a chosen part. They must be replaced
when the parts and the board are chosen.

.. list-table:: Assumed figures (ns)
   :header-rows: 1
   :widths: 50 10 10 30

   * - Figure
     - Min
     - Max
     - Source
   * - receiver data valid before its clock edge
     - 2.0
     - 2.0
     - *assumed*
   * - receiver data valid after its clock edge
     - 1.0
     - 1.0
     - *assumed*
   * - board skew, receiver data to clock
     - 0.1
     - 0.1
     - *assumed*
   * - PLL and global network delay
     - 0.0
     - 1.5
     - *assumed*, D\ :sub:`net`
   * - SDRAM access time from clock, CL 3 (tAC)
     - 5.4
     - 5.4
     - *assumed*
   * - SDRAM output hold from clock (tOH)
     - 2.7
     - 2.7
     - *assumed*
   * - SDRAM input setup (tIS)
     - 1.5
     - 1.5
     - *assumed*, address, command, data and DQM
   * - SDRAM input hold (tIH)
     - 0.8
     - 0.8
     - *assumed*
   * - board flight time to or from the SDRAM
     - 0.4
     - 0.6
     - *assumed*, matched traces
   * - skew between two global networks of one PLL
     - 0.3
     - 0.3
     - *assumed*
   * - FT600 output valid after its clock edge
     - 1.0
     - 7.0
     - *assumed*
   * - FT600 input setup before its clock edge
     - 1.0
     - 1.0
     - *assumed*
   * - FT600 input hold after its clock edge
     - 0.0
     - 0.0
     - *assumed*
   * - board skew, FT600 data to clock
     - 0.1
     - 0.1
     - *assumed*

Phase settings
--------------

Each budget relies on one phase parameter of ``bvm_top``. A parameter counts
steps of an eighth of a VCO period, and sets the output's CPHASE to the
reference output's CPHASE plus steps / 8 and its FPHASE to steps mod 8. The
offset is measured from the reference output: CLKOP, the feedback, for the
video and USB PLLs, and ``clk_sdram`` (CLKOS) for ``clk_sdram_pin``.

.. list-table:: Phase settings in bvm_top
   :header-rows: 1
   :widths: 16 12 9 9 9 22 9 9 9

   * - Clock
     - PLL
     - VCO (MHz)
     - Output divider
     - Step (ns)
     - Parameter
     - Steps
     - Offset (ns)
     - Period (ns)
   * - clk_video
     - pll_video
     - 594
     - 4
     - 0.210
     - VIDEO_PHASE_STEPS
     - 27
     - 5.682
     - 6.734
   * - clk_sdram_pin
     - pll_sys
     - 800
     - 6
     - 0.156
     - SDRAM_PIN_PHASE_STEPS
     - 20
     - 3.125
     - 7.5
   * - clk_usb
     - pll_usb
     - 800
     - 8
     - 0.156
     - USB_PHASE_STEPS
     - 53
     - 8.281
     - 10.0

A video offset of 27 steps places the capture edge 1.052 ns ahead of the next
edge of ``vid_clk`` at the PLL, and 53 steps place the ``clk_usb`` edge
1.719 ns ahead of the next ``usb_clk`` edge. The ``sdr_clk`` offset of
20 steps is 150 degrees.

BT.1120 receiver input
----------------------

The receiver drives ``vid_y``, ``vid_c`` and ``vid_clk`` at 148.5 MHz in
bank 6, with LVCMOS18 buffers. The capture edge reaches the input flops
D\ :sub:`net` plus the ``vid_clk`` buffer delay after the ball's edge, less
the 1.052 ns lead of the phase setting. This budget relies on
``VIDEO_PHASE_STEPS`` = 27.

.. list-table:: Receiver input budget (ns)
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Arithmetic
     - Margin
   * - receiver data setup at the input flop
     - 2.0 - 0.1 - 1.237 + 1.145 + 0.0 - 1.052 - 0.317
     - 0.439
   * - receiver data hold at the input flop
     - 1.0 - 0.1 + 1.145 - (1.237 + 1.5 - 1.052) - 0.258
     - 0.102

The setup check takes the latest data (largest input buffer delay) against
the earliest capture edge (smallest clock buffer delay and D\ :sub:`net`), and
the hold check the reverse. The window between the two requirements is
2.133 ns wide, against a spread of 1.592 ns in the capture edge. The budget
holds for a D\ :sub:`net` up to 0.102 ns above the assumed range or 0.439 ns
below it. Because that is the smallest margin of the design, calibrate the
capture phase on the board (see `Calibration`_).

SDRAM at 133 MHz, CAS latency 3
-------------------------------

The SDRAM runs from ``clk_sdram`` (period 7.5 ns) in bank 3. ``sdr_clk`` is
``clk_sdram_pin`` forwarded by the DDR cell, 3.125 ns after ``clk_sdram``.
That offset sets the write setup margin against the read setup margin, and
this budget relies on ``SDRAM_PIN_PHASE_STEPS`` = 20.

.. list-table:: SDRAM budget (ns)
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Arithmetic
     - Margin
   * - command and write data setup
     - 3.125 + 0.739 + 1.819 - 0.3 - (1.018 + 2.193) - 1.5
     - 0.672
   * - first write data after a read, setup
     - 3.125 + 0.739 + 1.819 - 0.3 - (0.763 + 2.542) - 1.5
     - 0.578
   * - command and write data hold
     - 7.5 + 1.018 + 1.819 - (3.125 + 0.743 + 2.193 + 0.3) - 0.8
     - 3.176
   * - read data setup at the input flop
     - 2 * 7.5 - 0.317 - (3.125 + 0.743 + 2.193 + 0.3 + 2 * 0.6 + 5.4 + 0.970)
     - 0.752
   * - read data hold at the input flop
     - 3.125 + 0.739 + 1.819 - 0.3 + 2 * 0.4 + 2.7 + 0.921 - 7.5 - 0.258
     - 2.046

The flight time cancels for commands and write data, because the clock and
the data travel the same way. For read data it counts twice, once for the
clock going out and once for the data coming back. The first write after a
read is limited by the tristate flop and the output enable buffer, which turn
the DQ pins on later than the data flop drives them.

Read latency
~~~~~~~~~~~~

The SDRAM registers a command that leaves the output flops at ``clk_sdram``
edge n on its own clock edge 3.125 ns plus the DDR and buffer delays later,
before edge n + 1. With CAS latency 3 it drives the data after its edge
n + 2, and the data reach the input flops in time for ``clk_sdram`` edge
n + 4, which the two read checks above measure. The SDRAM controller must
therefore take read data from the input register outputs CL + 1 = 4 cycles
after the edge that launches READ from the output register, and the DQ output
enable must be released so that the tristate flop turns the pins off before
the SDRAM drives them.

FT600 at 100 MHz
----------------

The FT600 drives ``usb_clk`` and, in 245 synchronous FIFO mode, launches
``usb_data``, ``usb_be``, ``usb_txe_n`` and ``usb_rxf_n`` on its rising edge
and samples ``usb_data``, ``usb_be``, ``usb_wr_n``, ``usb_rd_n`` and
``usb_oe_n`` on the next one (period 10 ns, bank 2). The ``clk_usb`` edge
reaches the I/O flops D\ :sub:`net` plus the ``usb_clk`` buffer delay after
the ball's edge, less the 1.719 ns lead of the phase setting. This budget
relies on ``USB_PHASE_STEPS`` = 53.

.. list-table:: FT600 budget (ns)
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Arithmetic
     - Margin
   * - FT600 data setup at the input flop
     - 10.0 - 1.719 + 0.921 + 0.0 - 0.317 - (7.0 + 0.1 + 0.970)
     - 0.815
   * - FT600 data hold at the input flop
     - 1.0 - 0.1 + 0.921 - (0.970 + 1.5 - 1.719) - 0.258
     - 0.812
   * - output setup at the FT600
     - 10.0 - 1.0 - (0.970 + 1.5 - 1.719 + 1.018 + 2.193 + 0.1)
     - 4.938
   * - bus turn-on setup at the FT600
     - 10.0 - 1.0 - (0.970 + 1.5 - 1.719 + 0.763 + 2.542 + 0.1)
     - 4.844
   * - output hold at the FT600
     - 0.921 + 0.0 - 1.719 + 1.018 + 1.819 - 0.1 - 0.0
     - 1.939

The input side is the tight one, so the phase is chosen to centre it. Every
FT600 signal is taken or launched by the edge that follows the FT600 edge
that launched or takes it, as for two flops on one clock.

Asynchronous pins
-----------------

``vid_lock``, ``btn_rst_n``, ``vid_rst_n``, ``usb_reset_n``,
``usb_wakeup_n``, ``usb_gpio`` and ``led`` have no timing budget. Inputs among
them pass through a synchronizer before any use.

Checking the budgets
--------------------

``python3 tools/io_budget.py`` reads ``cells.json`` and ``interconnect.json``,
the PLL parameters and phase parameters in ``bvm_top.sv`` and this document.
It keeps the assumed figures in a table of its own, marked as assumed. It
prints one line for each database figure, phase setting and budget, and then
compares every device figure, assumed figure, phase setting, arithmetic and
margin in the tables above with what it computed. It fails if a margin is
negative, a database figure cannot be found, the database gains a PLL, global
or PIO entry, a phase parameter does not give the steps it names, or the
document quotes anything else. For example:

.. code-block:: text

   budget receiver data hold at the input flop: 1.0 - 0.1 + 1.145 - (1.237 + 1.5 - 1.052) - 0.258 = 0.102 ns, with VIDEO_PHASE_STEPS = 27 ok
   ...
   64 passed, 0 failed

``--assume NAME=MIN[:MAX]`` changes an assumed figure for one run, so that you
can see what a part's real figure does to the margins. With a receiver that
holds its data valid only 1.5 ns before its clock edge, the video setup check
fails:

.. code-block:: text

   $ python3 tools/io_budget.py --no-document --assume rx_before=1.5
   ...
   budget receiver data setup at the input flop: 1.5 - 0.1 - 1.237 + 1.145 + 0.0 - 1.052 - 0.317 = -0.061 ns, with VIDEO_PHASE_STEPS = 27 FAILED
   ...
   25 passed, 1 failed

``--selftest`` plants five faults one at a time (that receiver figure, the
IREG entry for DI removed from the database, ``USB_PHASE_STEPS`` changed to 45,
a wrong device figure in the document and a stale margin in the document) and
passes only if each run fails.

Calibration
-----------

The budgets above place the capture and SDRAM clock edges by assumed figures.
On the board you measure instead where each edge works. ``clk_video`` and
``clk_sdram_pin`` can be stepped at run time from their build-time phases
(Clock plan, Run-time phase steps), and the host tool's ``calibrate`` command
sweeps each of them over one whole period and keeps the centre of the widest
run of passing steps (User guide, Board bring-up). The FT600 phase has no
run-time step, so ``USB_PHASE_STEPS`` is still set at build time.

.. list-table:: What calibration measures
   :header-rows: 1
   :widths: 16 10 12 62

   * - Clock
     - Steps
     - Step (ns)
     - A step passes when
   * - clk_sdram_pin
     - 48
     - 0.156
     - the DQ walks, the address walk and a short pseudo-random check spread
       over every bank pass in memory test mode (Interface, Bring-up registers)
   * - clk_video
     - 32
     - 0.210
     - no luma code error, no chroma code error and no line of the wrong length
       is counted over at least two frames of a running feed, and the code
       counts are those of the format (Video capture, Code counters)

A passing run of n steps spans about n steps of the clock edge, so its width is
the data window seen at the flops less the spread of the edge, in steps of 0.210
or 0.156 ns. The receiver budget predicts 2.133 ns of window against 1.592 ns of
spread. On the board the spread is the real one rather than the assumed range
of D\ :sub:`net`, so the run is expected to be wider than the 0.541 ns (two to
three steps) that the budget leaves. The SDRAM budget predicts a passing run
between the read data setup and the write setup limits. Its centre is chosen for
both directions at once, because the memory test writes and reads at every
step. The chosen steps are applied through the phase registers, so the
calibration file stores offsets from the build-time phases and is read again by
``session`` and the sign-off commands after a reconfiguration.

A sweep measures the window of the whole path on one board, at one temperature
and supply, with the receiver and the SDRAM that are fitted. It replaces the
assumed D\ :sub:`net`, board skews and part figures for the chosen phase only.
It does not tell setup from hold, so the margin on each side of the chosen step
is half the run width, and it does not show how the window moves with
temperature. A run narrower than the tool's minimum is refused and the
build-time phase is restored, because the centre of a short run may sit on a
marginal edge.

Several figures stay assumed after calibration:

* the step size, an eighth of the VCO period, and the direction of PHASEDIR
  (Clock plan, Dynamic phase assumptions). A wrong step size scales every run
  width, and a reversed direction mirrors the offsets, so the total phase of a
  chosen offset is ``VIDEO_PHASE_STEPS`` plus the offset, or minus it if the
  direction is reversed. Confirm the direction before you carry a calibrated
  offset into a rebuild,
* that a code count with no error means that every data line was sampled
  correctly. The timing codes drive each line to both levels, but only at two
  places a line, and samples with long runs of equal bits can still fail where
  the codes pass,
* the FT600 budget, which is not swept.

Record each sweep, its table and the chosen steps in a run record.

What was not checked
--------------------

nextpnr times the paths between flops inside the device only, and the LPF
carries no input or output delay, so no tool here checks these budgets
against a routed design. The script checks the arithmetic against the
database and the assumptions, not against silicon. D\ :sub:`net`, the PIO to
IOLOGIC wires and every external figure are assumed, and no calibration has
been run on a board.
