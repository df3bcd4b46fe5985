Clock crossings
===============

Every signal that passes between two of the clocks ``clk_ref``,
``clk_video``, ``clk_sdram``, ``clk_core`` and ``clk_usb`` goes through one of
the library primitives below. The clocks are treated as unrelated, even
``clk_sdram`` and ``clk_core``, which come from one PLL. Each synchronizer is a
chain of ``bvm_sync`` flops, two stages unless the table says otherwise, and
the first stage is the only flop that can go metastable. The scale clocks of
the block are not crossings, because they are ``clk_core`` in the FPGA view and
related to it in silicon.

Crossing table
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 20 18 16

   * - Crossing
     - From
     - To
     - Method
     - Module
     - Synchronizers
   * - Capture words and markers
     - ``clk_video``
     - ``clk_sdram``
     - async FIFO, Gray pointers
     - ``bvm_async_fifo``
     - 11-bit pointer each way, 4 handshake flags
   * - Pixel words and markers
     - ``clk_sdram``
     - ``clk_core``
     - async FIFO, Gray pointers
     - ``bvm_async_fifo``
     - 11-bit pointer each way, 4 handshake flags
   * - Result records
     - ``clk_core``
     - ``clk_usb``
     - async FIFO, write pointer published at record ends only
     - ``bvm_record_fifo``
     - 13-bit pointer each way, board reset into ``clk_core``
   * - Register requests and responses
     - ``clk_usb``
     - ``clk_core``
     - four-phase handshake, data held stable
     - USB bridge and APB master, with ``bvm_sync``
     - request and acknowledge flags
   * - Mode and format controls
     - ``clk_core``
     - ``clk_video``, ``clk_sdram``
     - quasi-static bundle, handshake
     - ``bvm_toggle_bundle``
     - 3 flags per bundle
   * - Programmed video rate
     - ``clk_core``
     - ``clk_ref``
     - quasi-static bundle, handshake
     - ``bvm_toggle_bundle``
     - 3 flags
   * - Status counters and flags
     - ``clk_video``, ``clk_sdram``
     - ``clk_core``
     - snapshot handshake
     - ``bvm_snapshot``
     - 2 flags per snapshot
   * - Video clock activity
     - ``clk_video``
     - ``clk_ref``
     - Gray edge count
     - video clock monitor, with ``bvm_sync``
     - 16-bit count
   * - Domain resets
     - ``clk_ref``
     - every domain
     - asynchronous assert, synchronous release
     - ``bvm_reset_sync``
     - 2 stages per domain
   * - Reset warnings and their echoes
     - ``clk_ref``
     - neighbour domains and back
     - level through ``bvm_sync``
     - ``bvm_reset_ctrl``
     - 5 warnings, 5 echoes
   * - Host reset requests, done flags, domain status
     - ``clk_core``
     - ``clk_ref`` and back
     - level through ``bvm_sync``
     - ``bvm_reset_ctrl``
     - 3 requests, 6 status bits

Methods
-------

In ``bvm_async_fifo`` each side keeps a binary and a Gray pointer, and only the
Gray pointer crosses. The write side compares its pointer with the
synchronized read pointer for full, and the read side compares for empty, so
each side is conservative by the synchronizer delay. A Gray pointer changes by
at most one bit in each cycle of its own clock, except when its side clears
the pointer while the other side is held, and the formal proof checks both
rules. The FIFO memory is inferred as DP16KD with the write port on the write
clock and the read port on the read clock (two EBR for 1024 x 36).

``bvm_record_fifo`` publishes its write pointer only when a record ends. The
published pointer then steps one slot per ``clk_core`` cycle until it reaches
the record end, so its Gray code also changes by one bit at most, and only the
board reset stops it. The memory is split into even and odd slots, so that the
frame word and the first record word are written in one cycle (eight EBR for
4096 x 34).

A ``bvm_toggle_bundle`` source holds its value in a register while a four-phase
request is up, and the destination takes the whole value when it sees the
request. The source sends again when its input changes, after its own reset,
and when the destination asks after a reset of its own. A ``bvm_snapshot``
destination asks for a new snapshot as soon as the last one has arrived, so its
output is a few cycles old and never waits for a read.

Routed delay bounds
-------------------

Gray pointers and handshake flags rely on every bit of a crossing arriving
within one period of the faster of its two clocks, counted from the source flop
to the first synchronizer stage. The bound for each crossing is therefore the
period of its faster clock: 6.7 ns between ``clk_video`` and ``clk_sdram``, 7.5
ns between ``clk_sdram`` and ``clk_core``, 10 ns between ``clk_core`` and
``clk_usb``, 20 ns for ``clk_core`` and ``clk_ref`` (the faster of the two),
and the period of the destination for the resets and warnings out of
``clk_ref``. Note that nextpnr ignores ``set_false_path``, so these paths are
not cut from its report, and it does not check them against these bounds
either. No routed figure exists yet. The release place-and-route record must
list the worst routed delay of each crossing against its bound, and until it
does, the bounds above are unchecked.

Timing of the FIFOs alone
-------------------------

Each FIFO was placed and routed out of context with nextpnr-ecp5
(``--out-of-context --placer static``) at its default size. The table gives
the maximum frequency that nextpnr reported for each clock against its fastest
use in the design.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Module
     - Clock
     - Fastest use (MHz)
     - Reported (MHz)
     - Requested (MHz)
   * - ``bvm_async_fifo`` 1024 x 36
     - ``wr_clk``
     - 148.5
     - 262.4
     - 200
   * - ``bvm_async_fifo`` 1024 x 36
     - ``rd_clk``
     - 133.3
     - 248.8
     - 200
   * - ``bvm_record_fifo`` 4096 x 34
     - ``wr_clk``
     - 50
     - 87.2
     - 67
   * - ``bvm_record_fifo`` 4096 x 34
     - ``rd_clk``
     - 100
     - 186.1
     - 133

You can repeat these runs with ``make lib-ooc``, which is not part of CI.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Module
     - Check
     - Make target
   * - ``bvm_async_fifo``
     - drifting unrelated clocks, random valid and ready, resets of each side
       in mid-traffic with and without warning, access in the first cycle
       after each reset
     - ``lib-test``
   * - ``bvm_async_fifo``
     - Gray steps, pointer cleared only while the other side holds, no
       overflow, no read of an unwritten slot
     - ``lib-formal``
   * - ``bvm_record_fifo``
     - core resets in mid-record and while the published pointer steps, whole
       records only, sequence gaps, Gray assertion in simulation
     - ``lib-test``
   * - ``bvm_record_fifo``
     - Gray steps, no overflow, no read beyond the published pointer, every
       slot read belongs to a finished record
     - ``lib-formal``
   * - ``bvm_toggle_bundle``, ``bvm_snapshot``
     - updates, resets of either side after one to four updates, reset in
       mid-transfer, snapshot while the source is in reset
     - ``lib-test``

The proofs use PDR (``abc pdr``), so a pass holds for every depth. They run on
small copies: four slots and 4-bit data for ``bvm_async_fifo``, four slots for
``bvm_record_fifo``. Both clocks are free inputs, so any ratio and any drift is
covered. A synchronizer is modelled as plain flops that always resolve to the
sampled value, so the proofs do not cover metastability itself, which the Gray
rule and the two stages handle. The harness holds both sides in reset for three
edges of each clock at start, and resets a side of ``bvm_async_fifo`` again
only after its previous exchange has finished. ``lib-formal`` also runs each
proof on planted faults, and each must fail.
