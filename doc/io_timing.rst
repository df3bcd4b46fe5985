I/O timing
==========

Every synchronous pin of the prototype is registered in its I/O cell. Inputs
are taken by the IOLOGIC input flop, outputs leave from the IOLOGIC output
flop, the tristate control of each bidirectional pin comes from the IOLOGIC
tristate flop, and ``sdr_clk`` is forwarded by an output DDR cell. The delay
from each flop to its ball is therefore fixed by the device and does not
depend on placement, and the budgets below hold for every seed.

The budgets combine three kinds of figures:

* device figures from the Trellis timing database for speed grade 8
  (``timing/speed_8/cells.json``), listed in the next table,
* the delay of the clock from its pin or PLL to the I/O flops, which neither
  the tools nor the database give (see `Clock insertion delay`_),
* figures of the external parts and the board, each marked *assumed* in the
  tables. They come from no data sheet of a chosen part and must be replaced
  when the parts are chosen.

A margin is the slack left after the requirement, and every margin below is
positive with the default phase settings.

Device figures
--------------

.. list-table:: Trellis timing figures, speed grade 8 (ns)
   :header-rows: 1
   :widths: 34 30 12 12

   * - Cell
     - Arc
     - Min
     - Max
   * - IOLOGIC input flop (IREG)
     - setup of DI before CLK
     - 0.317
     - 0.317
   * - IOLOGIC input flop (IREG)
     - hold of DI after CLK
     - 0.258
     - 0.258
   * - IOLOGIC output flop (OREG)
     - CLK to IOLDO
     - 1.018
     - 1.018
   * - IOLOGIC tristate flop (TSREG)
     - CLK to IOLTO
     - 0.763
     - 0.763
   * - IOLOGIC output DDR (ODDRX1F)
     - CLK to IOLDO
     - 0.739
     - 0.743
   * - PIO, LVCMOS18
     - PAD to PADDI
     - 1.145
     - 1.237
   * - PIO, LVCMOS33
     - PAD to PADDI
     - 0.921
     - 0.970
   * - PIO, LVCMOS33
     - PADDO to PAD
     - 1.819
     - 2.193
   * - PIO, LVCMOS33
     - PADDT to PAD
     - 2.113
     - 2.542

From these, a 3.3 V output flop drives its ball 2.837 to 3.211 ns after its
clock edge, a tristate flop enables its ball 2.876 to 3.305 ns after the edge,
and ``sdr_clk`` leaves the DDR cell 2.558 to 2.936 ns after its edge.

Clock insertion delay
---------------------

nextpnr gives the global clock network zero delay. A post-route script that
read ``getNetinfoRouteDelay`` for every global clock net of a placed trial
design returned 0.000 ns to every I/O flop, and the Trellis database holds no
delay for the global network or for the PLL. The delay from a clock ball
through its PLL and global network to the I/O flops, called D\ :sub:`clk`
below, is therefore *assumed* to lie between 1.0 and 2.5 ns. The PLL feedback
runs from CLKOP inside the PLL, so it does not cancel the global network, and
nextpnr keeps CLKFB off the global network in any case.

The video and USB budgets depend on D\ :sub:`clk` and are centred with the
phase parameters of ``bvm_top`` (see the clock plan). The SDRAM budget hardly
depends on it, because the data flops and the ``sdr_clk`` DDR cell are clocked
by two outputs of one PLL over two global networks. Only the skew between the
two networks counts there, *assumed* to be at most 0.3 ns.

BT.1120 receiver input
----------------------

The receiver drives ``vid_y``, ``vid_c`` and ``vid_clk`` at 148.5 MHz
(period 6.734 ns) in bank 6. The video PLL runs its VCO at 594 MHz, so one
phase step is 0.210 ns. The default of 27 steps (5.682 ns) delays the capture
clock by 1.052 ns less than a full period.

.. list-table:: Receiver input budget (ns)
   :header-rows: 1
   :widths: 50 14 36

   * - Term
     - Value
     - Note
   * - receiver data valid before its clock edge
     - 2.0
     - *assumed*
   * - receiver data valid after its clock edge
     - 1.0
     - *assumed*
   * - board skew, data to clock
     - 0.1
     - *assumed*
   * - PAD to PADDI, LVCMOS18
     - 1.145 to 1.237
     - Trellis
   * - input flop setup and hold
     - 0.317, 0.258
     - Trellis
   * - D\ :sub:`clk`
     - 1.0 to 2.5
     - *assumed*
   * - phase offset, 27 steps
     - -1.052
     - ``VIDEO_PHASE_STEPS``
   * - allowed D\ :sub:`clk` + phase
     - -0.346 to 1.787
     - from the rows above
   * - actual D\ :sub:`clk` + phase
     - -0.052 to 1.448
     -
   * - setup margin
     - 0.294
     -
   * - hold margin
     - 0.339
     -

The allowed range follows from the setup requirement
D\ :sub:`clk` + phase >= -2.0 + 0.1 + 1.237 + 0.317 and the hold requirement
D\ :sub:`clk` + phase <= 1.0 - 0.1 + 1.145 - 0.258. The window is 2.13 ns
wide and the assumed spread of D\ :sub:`clk` is 1.5 ns, so the budget closes
only if the insertion delay is as assumed. Sweep ``VIDEO_PHASE_STEPS`` on the
bench (see `Bench adjustment`_).

SDRAM at 133 MHz, CAS latency 3
-------------------------------

The SDRAM runs from ``clk_sdram`` (period 7.5 ns) in bank 3. ``sdr_clk`` is
``clk_sdram_pin``, which the system PLL delays by 20 steps of 0.156 ns
(3.125 ns, 150 degrees). That delay sets the write setup margin against the
read setup margin, and 20 steps balances the two.

.. list-table:: SDRAM and board figures (ns)
   :header-rows: 1
   :widths: 50 14 36

   * - Term
     - Value
     - Note
   * - access time from clock, CL 3 (tAC)
     - 5.4
     - *assumed*
   * - output hold from clock (tOH)
     - 2.7
     - *assumed*
   * - input setup (tIS, address, command, data, DQM)
     - 1.5
     - *assumed*
   * - input hold (tIH)
     - 0.8
     - *assumed*
   * - board flight time, each way
     - 0.4 to 0.6
     - *assumed*, matched traces
   * - skew between the two global networks
     - 0.3
     - *assumed*

.. list-table:: SDRAM budget (ns)
   :header-rows: 1
   :widths: 40 44 16

   * - Check
     - Arithmetic
     - Margin
   * - command and write data setup
     - 3.125 + 2.558 - 0.3 - 3.211 - 1.5
     - 0.672
   * - first write data after a read, setup
     - 3.125 + 2.558 - 0.3 - 3.305 - 1.5
     - 0.578
   * - command and write data hold
     - 7.5 + 2.837 - (3.125 + 2.936 + 0.3) - 0.8
     - 3.176
   * - read data setup at the input flop
     - 15.0 - 0.317 - (3.125 + 2.936 + 0.3 + 0.6 + 5.4 + 0.6 + 0.970)
     - 0.752
   * - read data hold at the input flop
     - (7.5 + 3.125 + 2.558 - 0.3 + 0.8 + 2.7 + 0.921) - 15.0 - 0.258
     - 2.046

The flight time cancels for commands and write data, because the clock and
the data travel the same way. For read data it counts twice, once for the
clock going out and once for the data coming back.

Read latency
~~~~~~~~~~~~

The SDRAM registers a command that leaves the output flops at ``clk_sdram``
edge n on its own clock edge 3.125 ns plus the DDR delay later, before edge
n + 1. With CAS latency 3 it drives the data after its edge n + 2, and the
data reach the input flops in time for ``clk_sdram`` edge n + 4. The SDRAM
controller must therefore take read data from the input register outputs
CL + 1 = 4 cycles after the edge that launches READ from the output register,
and the DQ output enable must be released so that the tristate flop turns the
pins off before the SDRAM drives them.

FT600 at 100 MHz
----------------

The FT600 drives ``usb_clk`` and, in 245 synchronous FIFO mode, launches
``usb_data``, ``usb_be``, ``usb_txe_n`` and ``usb_rxf_n`` on its rising edge
and samples ``usb_data``, ``usb_be``, ``usb_wr_n``, ``usb_rd_n`` and
``usb_oe_n`` on the next one (period 10 ns, bank 2). The USB PLL runs its VCO
at 800 MHz, so one phase step is 0.156 ns. The default of 53 steps (8.281 ns)
makes ``clk_usb`` 1.719 ns earlier than a full period.

.. list-table:: FT600 figures (ns)
   :header-rows: 1
   :widths: 50 14 36

   * - Term
     - Value
     - Note
   * - FT600 output valid after its clock edge
     - 1.0 to 7.0
     - *assumed*
   * - FT600 input setup before its clock edge
     - 1.0
     - *assumed*
   * - FT600 input hold after its clock edge
     - 0.0
     - *assumed*
   * - board skew, data to clock
     - 0.1
     - *assumed*
   * - D\ :sub:`clk` + phase, 53 steps
     - -0.719 to 0.781
     - D\ :sub:`clk` *assumed* 1.0 to 2.5

.. list-table:: FT600 budget (ns)
   :header-rows: 1
   :widths: 40 44 16

   * - Check
     - Arithmetic
     - Margin
   * - input setup at the FPGA input flop
     - 10.0 - 0.719 - 0.317 - (7.0 + 0.970 + 0.1)
     - 0.894
   * - input hold at the FPGA input flop
     - (10.0 + 1.0 + 0.921 - 0.1) - (10.0 + 0.781 + 0.258)
     - 0.782
   * - output setup at the FT600
     - 10.0 - 1.0 - (0.781 + 3.211 + 0.1)
     - 4.908
   * - bus turn-on setup at the FT600
     - 10.0 - 1.0 - (0.781 + 3.305 + 0.1)
     - 4.814
   * - output hold at the FT600
     - -0.719 + 2.837 - 0.1 - 0.0
     - 2.018

The input side is the tight one, so the phase is chosen to centre it. Every
FT600 signal is taken or launched by the edge that follows the FT600 edge
that launched or takes it, as for two flops on one clock.

Asynchronous pins
-----------------

``vid_lock``, ``btn_rst_n``, ``vid_rst_n``, ``usb_reset_n``,
``usb_wakeup_n``, ``usb_gpio`` and ``led`` have no timing budget. Inputs among
them pass through a synchronizer before any use.

Bench adjustment
----------------

The three phase parameters of ``bvm_top`` exist because D\ :sub:`clk` and the
external figures are assumed. On the bench you can sweep each one over a full
period (32 steps for ``VIDEO_PHASE_STEPS``, 48 for
``SDRAM_PIN_PHASE_STEPS``, 64 for ``USB_PHASE_STEPS``), note the range of
settings that runs without errors, and rebuild with the middle of that range.
For the video input the errors are the line-length, line-count and sync
errors in ``VIDEO_STATUS``. For the SDRAM and the FT600 they are data
mismatches in a memory or loopback test. Record the sweep and the chosen
setting in a run record.

What was not checked
--------------------

Neither nextpnr nor any other tool here checks these budgets. nextpnr times
the paths between flops inside the device only, and the LPF carries no input
or output delay. The figures in this document are hand arithmetic from the
Trellis database and the assumptions above.
