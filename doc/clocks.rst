Clock plan
==========

The prototype runs on six clocks from three PLLs, one of them the 25 MHz
reference that clocks the reset sequencer and the clock monitors, and on the
buffered FT600 clock of the FT600 clock monitor's divider. Each external clock
enters on a dedicated PLL input pin at the corner of its PLL (see the pin and
bank plan), and every PLL output drives a global clock network. The banding
block sees only ``clk_core``. Its scale clocks are ``clk_core`` itself in the
FPGA view of the wrappers, so they use no network of their own.

Clocks
------

The clock table is read by ``tools/check_constraints.py``. Every ``FREQUENCY``
line of ``constr/bvm_top.lpf`` must name a clock in this table with the same
frequency, and every clock in the table must have one.

.. list-table:: Clock table
   :header-rows: 1
   :widths: 16 14 24 24 8

   * - Clock
     - Frequency (MHz)
     - Source
     - PLL
     - Global
   * - osc_clk25
     - 25
     - oscillator, pin AD32
     - none
     - no
   * - clk_ref
     - 25
     - osc_clk25
     - lower right, CLKOS3
     - yes
   * - vid_clk
     - 148.5
     - video receiver, pin AD1
     - none
     - no
   * - clk_video
     - 148.5
     - vid_clk
     - lower left, CLKOS
     - yes
   * - clk_sdram
     - 133.333333
     - clk_ref
     - lower right, CLKOS
     - yes
   * - clk_sdram_pin
     - 133.333333
     - clk_ref
     - lower right, CLKOS2
     - yes
   * - clk_core
     - 50
     - clk_ref
     - lower right, CLKOP
     - yes
   * - usb_clk
     - 100
     - FT600, pin C28
     - none
     - no
   * - clk_usb
     - 100
     - usb_clk
     - upper right, CLKOS
     - yes
   * - usb_clk_monitor
     - 100
     - usb_clk, through a DCCA
     - none
     - yes

At 59.94 Hz the receiver clock is 148.35 MHz. The constraint stays at
148.5 MHz, the faster of the two rates.

``clk_sdram`` and ``clk_core`` come from one PLL but are treated as unrelated,
and every path between them goes through a synchronizer. ``clk_sdram_pin``
drives only the output DDR cell of ``sdr_clk``.

Besides the USB PLL, the FT600 clock pin ``usb_clk`` drives a DCCA in
``bvm_top``, whose output ``usb_clk_monitor`` clocks the divider of the FT600
clock monitor (Reset plan, USB link reset) on a global network of its own. The pin
net then has no flop load, so nextpnr never promotes it to a global network, which
would move the PLL input off its dedicated path. The place-and-route report fails
if ``usb_clk`` is found on a global network.

PLL settings
------------

Each PLL uses CLKOP as its feedback path. The VCO runs at
f\ :sub:`in` x CLKFB_DIV x CLKOP_DIV / CLKI_DIV, and each output divides the
VCO by its own divider.

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 12 18 10 10 10 12 30

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - VCO (MHz)
     - Outputs
   * - pll_video
     - X2/Y94/EHXPLL_LL
     - 1
     - 1
     - 4
     - 594
     - CLKOS /4 = clk_video
   * - pll_sys
     - X124/Y94/EHXPLL_LR
     - 1
     - 2
     - 16
     - 800
     - CLKOP /16 = clk_core, CLKOS /6 = clk_sdram, CLKOS2 /6 = clk_sdram_pin
   * - pll_usb
     - X125/Y4/EHXPLL_UR
     - 1
     - 1
     - 8
     - 800
     - CLKOS /8 = clk_usb

The phase-frequency detector of the system PLL runs at 25 MHz and those of the
video and USB PLLs at their input rate. The lock outputs reach ``bvm_fpga`` as
``pll_video_lock``, ``pll_sys_lock`` and ``pll_usb_lock``.

Output phases
~~~~~~~~~~~~~

Three outputs carry an adjustable phase, set by a parameter of ``bvm_top`` in
eighths of a VCO period:

.. list-table:: Phase parameters
   :header-rows: 1
   :widths: 26 14 12 12 30

   * - Parameter
     - Output
     - Step (ps)
     - Default
     - Default phase
   * - VIDEO_PHASE_STEPS
     - clk_video
     - 210
     - 27
     - 5.682 ns, 1.052 ns short of a full period
   * - SDRAM_PIN_PHASE_STEPS
     - clk_sdram_pin
     - 156
     - 20
     - 3.125 ns (150 degrees)
   * - USB_PHASE_STEPS
     - clk_usb
     - 156
     - 53
     - 8.281 ns, 1.719 ns short of a full period

The coarse phase (CPHASE) counts whole VCO periods and the fine phase (FPHASE)
eighths of one. CLKOP_CPHASE is (CLKOP_DIV - 1) / 2, rounded down, as
``ecppll`` sets it, and every other output adds its own offset to that value.
For example, ``clk_sdram_pin`` at 20 steps gets CPHASE 7 + 2 = 9 and FPHASE 4.
The I/O timing document derives each default and says how to adjust it on
the bench.

Global networks
---------------

nextpnr promotes a net to a global network when it clocks five or more flops
(I/O flops count ten each) and inserts a DCC in front of it. It then gives a
global index 0 to 7 to every clock that also reaches block RAM, multipliers or
fabric logic, and skips a clock silently when these eight are used up. This
design needs six: ``clk_ref``, ``clk_video``, ``clk_sdram``, ``clk_sdram_pin``,
``clk_core`` and ``clk_usb``. ``tools/pnr_report.py`` reads the
``routing clock net ... using global N`` lines of each place-and-route log and
fails if one of them is missing.

The reference clock
~~~~~~~~~~~~~~~~~~~

The oscillator pin AD32 feeds only the system PLL, on its dedicated input path
(pad, ``JPADDIC_PIO``, ``JREFCLK0_3``, ``CLKI_PLL``). ``clk_ref`` is the PLL's
CLKOS3 output divided to 25 MHz, on a global network, which departs from the
architecture's plan of clocking the reset sequencer and monitors from the pin on
general routing.

The plan was built first. It needed a ``noglobal`` attribute on the pin net, and a
placement region beside the pin for every flop on it, because general routing gives
a clock skew that a global network does not. Even so, the second of two seeds of
the first full design with the capture stages reported 12 hold violations on
``clk_ref``, the worst -0.23 ns with 1.33 ns of clock skew between two flops six
columns apart. nextpnr does not repair hold, so the clock moved to the PLL. The
PLL output runs while the PLL is locked, and the reset control asserts every
domain reset asynchronously whenever the system PLL loses lock, so it needs no
clock to enter reset. The video clock monitor measures ``clk_video`` against this
clock, which has the oscillator's accuracy.

This makes six global clocks. ``clk_ref`` reaches no block RAM or multiplier, so
it does not compete for global networks 0 to 7. ``tools/pnr_report.py`` fails a
run in which any of the six is not on a global network, or in which the oscillator
pin net is.

Hold slack
----------

nextpnr-ecp5 0.11 prints a hold line only when a path violates hold, so its log
gives no worst hold slack for a clean run. ``tools/hold_report.py`` computes it
from the routed design. nextpnr writes an SDF file of the routed netlist
without placing or routing it again (``--no-pack --no-place --no-route --sdf``
on ``routed.json``), which holds its own figures for every arc: the
clock-to-out of each flop and block RAM port, each LUT arc, each routed
connection and the hold time of each register input, as minimum, typical and
maximum. The script finds the earliest arrival at every register input from
each launch clock, adding the minimum of every arc, and subtracts the maximum
hold time and the capture clock's network delay. You can run it on every seed
with ``make hold-report``, which writes any missing SDF first (about two
minutes a seed).

Only paths launched and captured by the same clock are counted. Paths between
clocks all end in a synchronizer or in handshake data held stable, which the
clock crossings document bounds. nextpnr gives the global clock networks no
delay in its SDF, so the slack on a global clock assumes no skew between two
flops. The real skew of the ECP5 global network is not modelled by any figure
here.

The JSON report of nextpnr also gives an earliest arrival at each register
input (``--detailed-timing-report``), but nextpnr takes the maximum routing
delay for it, so it is later than the SDF arrival by the spread of the routed
connections. The script prints that figure beside its own. On the clock
synchronizer stage ``u_video_snapshot.req_sync`` of seed 1 of the release run,
for example, the SDF gives 0.329 ns clock-to-out, 0.261 ns routing and a hold
time of 0.231 ns, so 0.359 ns of slack, while the report's arrival of 0.639
ns (0.329 + 0.310) gives 0.408 ns.

The check fails when any clock has negative slack, when a clock of the design
has no register input, or when the SDF, the routed netlist or the report
cannot be read. ``make hold-report-selftest`` runs it on two small designs
whose slack is computed by hand (0.138 ns, and -0.071 ns with a planted hold
time of 0.400 ns and no routing delay) and on an unreadable SDF.
