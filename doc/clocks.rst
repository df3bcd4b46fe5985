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

Run-time phase steps
--------------------

The build-time phase of ``clk_video`` and of ``clk_sdram_pin`` is only the
starting point. Each of the two outputs can be moved at run time through the
dynamic phase ports of its PLL (PHASESEL1:0, PHASEDIR, PHASESTEP), one VCO phase
at a time, so that you can find the capture and SDRAM clock phases on the bench
without a rebuild (I/O timing, Calibration). The feedback output CLKOP is never
stepped, so neither PLL loses its lock. ``pll_usb`` keeps its static phase.

.. list-table:: Steppable outputs
   :header-rows: 1
   :widths: 18 12 10 12 12 14 14

   * - Clock
     - PLL
     - Output
     - PHASESEL
     - Step (ps)
     - Steps per period
     - Register
   * - clk_video
     - pll_video
     - CLKOS
     - 00
     - 210.4
     - 32
     - PHASE_VIDEO
   * - clk_sdram_pin
     - pll_sys
     - CLKOS2
     - 01
     - 156.25
     - 48
     - PHASE_SDRAM

A step is an eighth of the VCO period, so a whole output period is eight times
the output divider in steps. ``pll_video`` and ``pll_sys`` have DPHASE_SOURCE
set to ``ENABLED``, so that the fabric ports drive the phase, and PHASELOADREG is
tied high. The dynamic phase ports of ``pll_usb`` stay tied as before.

The phase stepper
~~~~~~~~~~~~~~~~~

``bvm_phase_stepper`` runs on ``clk_ref``, one instance for each PLL. It holds a
target offset and the applied offset, both in steps after the build-time phase,
and moves the PLL one step at a time until the two are equal. Each step goes the
shorter way round the period, and upwards when both ways are equally long. A new
target can be written at any time, including during a move, and the next step
heads for it. A target of PERIOD_STEPS or more is ignored. The FPGA registers
PHASE_VIDEO and PHASE_SDRAM reach it through ``bvm_fpga`` (Interface, Bring-up
registers).

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 12 12 56

   * - Parameter
     - Video
     - SDRAM
     - Meaning
   * - PERIOD_STEPS
     - 32
     - 48
     - steps in one output period. The offsets count modulo this value
   * - SELF_REFRESH
     - 0
     - 1
     - 1 puts the SDRAM in self-refresh around the steps, and selects CLKOS2
       instead of CLKOS on PHASESEL

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - ``clk_ref``
   * - write_valid
     - in
     - 1
     - one-cycle pulse that takes ``write_target`` as the new target
   * - write_target
     - in
     - 6
     - new target offset
   * - target
     - out
     - 6
     - target offset
   * - applied
     - out
     - 6
     - offset applied to the PLL, updated with the falling edge of each PHASESTEP pulse
   * - busy
     - out
     - 1
     - a step is under way or the applied offset differs from the target
   * - phase_sel
     - out
     - 2
     - to PHASESEL1:0, constant
   * - phase_dir
     - out
     - 1
     - to PHASEDIR, 0 to move the output later, 1 to move it earlier
   * - phase_step
     - out
     - 1
     - to PHASESTEP, low except during a pulse
   * - step_notice
     - out
     - 1
     - high around every pulse of the video instance, to capture
       (``phase_step_notice``). Always low in the SDRAM instance
   * - pin_step_req
     - out
     - 1
     - self-refresh request to the speed bridge, used when SELF_REFRESH = 1
   * - pin_step_ack
     - in
     - 1
     - asynchronous acknowledge from the speed bridge, synchronized inside

Each step takes 73 ``clk_ref`` cycles (2.92 us), so a move of half a period
takes 47 us for ``clk_video`` and 70 us for ``clk_sdram_pin``, plus the
self-refresh handshake.

.. list-table:: One step, in clk_ref cycles of 40 ns
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - State
     - Cycles
     - PHASESTEP
     - step_notice
     - Action
   * - SETUP
     - 5
     - low
     - rises
     - the notice rises on the first cycle. PHASEDIR is set for the current
       target on the fourth, so that a write just before the pulse is
       followed. The SDRAM instance checks the acknowledge on the last cycle
   * - STEP
     - 4
     - high
     - high
     - the pulse. Its falling edge takes the step, and the applied offset moves
       with it
   * - WAIT
     - 64
     - low
     - high
     - the output settles. After it the next step begins, or the notice falls
       and the move ends

PHASESEL never changes after configuration, and PHASEDIR changes only on the
fourth SETUP cycle. Every step therefore gives PHASESTEP one rising and one
falling edge, with PHASEDIR and PHASESEL stable from 40 ns before the rising
edge to 2.56 us after the falling edge, so the count of steps is right even if
the PLL acts on the rising edge instead.

Capture clock steps
~~~~~~~~~~~~~~~~~~~

A step of ``clk_video`` moves the sampling edge of the video input flops by
210 ps, which can take a sample outside the data window. Capture therefore
discards the frame that it is taking when a step comes (Video capture, Capture
clock steps). ``step_notice`` brackets every step of the video instance, and
capture takes it through a two-stage synchronizer in ``clk_video``.

The notice must be seen before the first ``clk_video`` cycle that a step can
disturb and must stay seen after the last one. It rises 160 ns before the
rising edge of PHASESTEP and 320 ns before the falling edge that takes the
step. Capture sees it within three ``clk_video`` cycles (20.2 ns) plus the
routed delay of the crossing, which leaves about 138 ns even if the rising
edge acts. It falls 2.56 us after the falling edge, and capture sees it fall
two or three cycles later. Against the assumed settling time of 1 us below,
this leaves 1.56 us. Consecutive steps of one
move keep the notice high between them, so a move discards at most the one
frame that was in progress when it began, and no frame starts until the move
has ended.

The cycle in which an output moves is shortened or stretched by one step. A
shortened ``clk_video`` cycle of 6.52 ns is still far longer than the
198 MHz (5.05 ns) that capture closes out of context, and the full design has
more than 35% of margin on ``clk_video``, so the fabric logic on the stepped
clock keeps working and only the samples taken at the pins are at risk.

SDRAM pin clock steps
~~~~~~~~~~~~~~~~~~~~~

``clk_sdram_pin`` is stepped only while the SDRAM is in self-refresh, so that
no shortened clock reaches it while it runs a command. The SDRAM instance uses
a four-phase handshake with the speed bridge (SDRAM, Pin clock steps).

#. When the applied offset differs from the target, the stepper raises
   ``pin_step_req``.
#. The controller finishes its transfer, precharges every bank, enters
   self-refresh and raises ``pin_step_ack``.
#. Once the synchronized acknowledge is high, the stepper makes every step of
   the move, including steps towards a target written meanwhile. Before each
   pulse it checks the acknowledge again, and if it has fallen the stepper
   waits with the request still high until it rises.
#. After the last WAIT the stepper lowers ``pin_step_req``.
#. The controller leaves self-refresh, precharges every bank, loads the mode
   register again and lowers ``pin_step_ack``. The stepper waits for it before
   it starts another move.

An SDRAM-domain reset can drop the acknowledge just after the stepper has
sampled it high, or during a pulse. The pulse then still ends, and its falling
edge can come up to 280 ns after the acknowledge fell (at most three cycles of
synchronizer delay and the 160 ns pulse). The output then settles within the
assumed 1 us. The controller must therefore keep CKE low during its reset and
for at least 2 us after the end of it before it leaves self-refresh or
initializes the SDRAM again.

Offsets kept over a board reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No reset returns a PLL's phase. The stepper therefore has no reset input, and
only configuration initializes its registers: both offsets 0, PHASESTEP low,
PHASEDIR high, no notice and no request. A board reset or any domain reset in
mid-step lets the pulse in flight finish and the move go on, so the applied
offset always equals the PLL's own offset from its build-time phase. Only a new
configuration returns both clocks to their build-time phases, and it returns
the offsets to 0 at the same time.

Dynamic phase assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~

The step size, the port timing and the direction come from "ECP5 and ECP5-5G
sysCLOCK PLL/DLL Design and Usage Guide", Dynamic Phase Adjustment. Its text
could not be consulted for this release, so every figure below is assumed.
Where a figure has another source, that source is named. The values are the
ones that ``ecppll`` of Project Trellis 1.4 writes in the port comments of a
PLL generated with ``--dynamic``, and the wiring (DPHASE_SOURCE, PHASESEL as the
output index less one) is the one it generates.

.. list-table:: Assumed figures of the dynamic phase ports
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Assumed
     - Used here
   * - step size
     - one VCO phase, 1/8 of the VCO period
     - 210.4 ps and 156.25 ps
   * - PHASESEL encoding
     - 00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP
     - 00 and 01, constant
   * - PHASEDIR
     - 0 delays the output, 1 advances it
     - 0 for an upward step
   * - PHASESTEP edge that takes the step
     - falling
     - one rising and one falling edge per step
   * - PHASESEL and PHASEDIR setup before the edge
     - 5 ns
     - 200 ns, and 40 ns before the rising edge
   * - PHASESTEP high before the falling edge
     - 5 ns
     - 160 ns
   * - PHASESTEP low between pulses
     - not stated
     - 2.72 us at least
   * - time for the output to move and settle
     - 1 us
     - 2.56 us after the falling edge
   * - wrap
     - steps carry across the VCO period, so any number of steps in one
       direction is allowed and a whole period of steps returns the output
       to its starting phase
     - offsets modulo 32 and 48
   * - cycle disturbed by a step
     - one output cycle is shortened or stretched by one step, with no runt
       pulse, and the other outputs and the lock are untouched
     - capture discards the frame in progress
   * - phase over a loss of lock
     - kept, because RST is tied low and PHASELOADREG never falls
     - offsets are not cleared when a PLL loses its lock
   * - starting phase
     - the static CPHASE and FPHASE, also with DPHASE_SOURCE enabled
     - build-time phases as before

If the direction is the other way round, an upward step moves the output
earlier, and the applied offset counts steps before the build-time phase
instead of after it. Calibration still finds the same window, because it
measures through the same stepper. Only a rebuild with a new
``VIDEO_PHASE_STEPS`` or ``SDRAM_PIN_PHASE_STEPS`` would need the sign (I/O
timing, Calibration). The top-level testbench models the phase from the
stepper's outputs under these assumptions, so it cannot show whether they
hold.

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
