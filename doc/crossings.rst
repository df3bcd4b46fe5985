Clock crossings
===============

Every signal that passes between two of the clocks ``clk_ref``,
``clk_video``, ``clk_sdram``, ``clk_core`` and ``clk_usb`` goes through one of
the library primitives below. The FT600 clock, buffered as
``usb_clk_monitor``, also clocks the four flops of the FT600 clock monitor's
divider, whose top bit crosses into ``clk_ref`` and ``clk_usb``. The clocks are treated as unrelated, even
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
     - async FIFO, write pointer published at record ends only, room counted from the acknowledged pointer
     - ``bvm_record_fifo``
     - 14-bit pointer each way, board reset into ``clk_core``
   * - Clip read-back words
     - ``clk_sdram``
     - ``clk_usb``
     - async FIFO, Gray pointers, emptied on both sides after a cut
     - ``bvm_async_fifo``
     - 11-bit pointer each way, 4 handshake flags
   * - Clip read-back request
     - ``clk_usb``
     - ``clk_sdram``
     - toggle with fields held stable, closed by the read-back FIFO's reset exchange
     - ``bvm_request_crossing``
     - 1 toggle, 55 held bits
   * - Register requests and responses
     - ``clk_usb``
     - ``clk_core``
     - four-phase handshake, data held stable
     - USB bridge and APB master, with ``bvm_sync``
     - request and acknowledge flags
   * - Mode, format and hold request controls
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
   * - FT600 clock activity
     - ``usb_clk_monitor``
     - ``clk_ref``, ``clk_usb``
     - clock divided by 16, level through ``bvm_sync``
     - ``bvm_usb_clock_monitor``
     - 1 flag into each clock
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
     - 6 warnings, 6 echoes
   * - Host reset requests, done flags, domain status
     - ``clk_core``
     - ``clk_ref`` and back
     - level through ``bvm_sync``
     - ``bvm_reset_ctrl``
     - 3 requests, 6 status bits
   * - Phase targets
     - ``clk_core``
     - ``clk_ref``
     - toggle with fields held stable
     - ``bvm_request_crossing``
     - 1 toggle, 6 held bits, per clock
   * - Phase stepper state
     - ``clk_ref``
     - ``clk_core``
     - snapshot handshake
     - ``bvm_snapshot``
     - 2 flags
   * - Capture code counts and window echo
     - ``clk_video``
     - ``clk_core``
     - snapshot handshake
     - ``bvm_snapshot``
     - 2 flags
   * - Memory test start and fields
     - ``clk_core``
     - ``clk_sdram``
     - toggle with fields held stable
     - ``bvm_request_crossing``
     - 1 toggle, 85 held bits
   * - Memory test report
     - ``clk_sdram``
     - ``clk_core``
     - snapshot handshake
     - ``bvm_snapshot``
     - 2 flags
   * - Capture clock step notice
     - ``clk_ref``
     - ``clk_video``
     - level through ``bvm_sync``
     - phase stepper and capture
     - 1 flag
   * - Pin clock step handshake
     - ``clk_ref``
     - ``clk_sdram`` and back
     - four-phase handshake, levels through ``bvm_sync``
     - phase stepper and speed bridge
     - 1 request, 1 acknowledge

Methods
-------

In ``bvm_async_fifo`` each side keeps a binary and a Gray pointer, and only the
Gray pointer crosses. The read side compares its pointer with the
synchronized write pointer for empty, so it is conservative by the
synchronizer delay. A Gray pointer changes by at most one bit in each cycle of
its own clock, except when its side clears the pointer while the other side is
held, and the formal proof checks both rules. The FIFO memory is inferred as
DP16KD with the write port on the write clock and the read port on the read
clock (two EBR for 1024 x 36).

Both flags that leave the FIFO, ``wr_ready`` and ``rd_valid``, come straight
from flops, so no synchronizer output reaches the logic beside the FIFO
through gates. Each handshake synchronizer feeds one more flop, and the FIFO
acts on that flop, so the flag flops can see every handshake change one cycle
ahead. The write side converts the synchronized read pointer to binary into a
register, and raises ``wr_ready`` for the next cycle only while at most the
depth less two words are stored, counted before the current cycle's write.
That one word in reserve covers the write that the current cycle may still
make, so a write in the next cycle always finds a free slot. The formal proof checks that a raised ready never meets a full
memory, and it fails when the reserve is planted out (``plant_no_slack``). A
reset of the other side now closes ``wr_ready`` three write cycles after it
starts instead of two, and a word taken in the extra cycle is discarded with
the rest of the FIFO.

Each side also reports whether it is open (``wr_open``, ``rd_open``). A side is
open when its own reset exchange has ended and it does not see the other
side's request, which is when its request, echo and acknowledge flops are all
low. The open flag is loaded from the same next state as ``wr_ready`` and
``rd_valid``, so it falls in the cycle in which a reset of its side or the
other side's request first holds the data path, never after the ready or valid
flag. The formal proof checks that each flag equals the NOR of its side's three
handshake flops and that ready and valid are raised only while their side is
open. It fails when the flag is loaded a cycle late (``plant_late_open``).

``bvm_record_fifo`` publishes its write pointer only when a record ends. The
published pointer then steps one slot per ``clk_core`` cycle until it reaches
the record end, so its Gray code also changes by one bit at most, and only the
board reset stops it. Its ``wr_ready`` and ``wr_space`` are registered from
the registered read pointer of the cycle before, in which a record start can
take two slots. Ready therefore needs four free slots and space reports the
free slots less six, so a record that fits the reported space never sees ready
fall. The unit test fails when the space reserve is planted down to one slot
(``BVM_PLANT_RECORD_SHORT_SPACE`` in ``lib-test-planted``). The memory is split into even and odd slots, so that the
frame word and the first record word are written in one cycle (16 EBR for
8192 x 34).

The read side of ``bvm_record_fifo`` keeps two pointers. The read pointer moves
as the bridge sends words and returns to the acknowledged pointer at the start
of every RESULT_READ, and the acknowledged pointer moves only when the bridge
frees the records that the host has acknowledged (Host protocol, Acknowledged
result stream). Only the acknowledged pointer crosses to ``clk_core``, through
the synchronizer that carried the read pointer before, so the write side counts
every record that was sent but not yet acknowledged as used. The acknowledged
pointer steps one slot per ``clk_usb`` cycle while it frees, so its Gray code
changes by one bit at most, and the formal proof checks that step, that no
write lands on a slot that has not been freed and that no read takes a freed
slot (``plant_ack_binary`` and ``plant_room_read`` fail it).

A ``bvm_toggle_bundle`` source holds its value in a register while a four-phase
request is up, and the destination takes the whole value when it sees the
request. The source sends again when its input changes, after its own reset,
and when the destination asks after a reset of its own. A ``bvm_snapshot``
destination asks for a new snapshot as soon as the last one has arrived, so its
output is a few cycles old and never waits for a read.

Read-back requests
------------------

``bvm_request_crossing`` carries a clip read-back request from ``clk_usb`` to
``clk_sdram`` beside the read-back FIFO, whose open flags it uses. The source
loads the 55 request bits into an unreset hold register and flips a toggle on
each send. The destination takes the toggle through a ``bvm_sync`` and two
more registers, and a mirror flop follows the delayed toggle in every cycle. A
difference between the two while ``dst_open`` is high raises ``dst_valid`` for
one cycle and loads ``dst_data`` from the hold register. A request is taken at
the fifth ``clk_sdram`` edge after the send, or the sixth when the synchronizer
resolves late. You must send only while ``src_open`` is high, and only after
the previous request has been taken or cleared by a reset exchange. Reset the
source with the FIFO's read-side reset and the destination with its write-side
reset (``rst_usb_link`` and ``rst_sdram`` in ``bvm_fpga``), because a source
reset that does not also start the FIFO's exchange clears the toggle while the
destination is open.

A reset of either side must never let an old request through. The mirror
follows the toggle while the destination is closed, so an edge that arrives
during the FIFO's reset exchange is dropped. A source reset clears the toggle
at the moment it raises the FIFO's read-side request, and the cleared toggle
would look like a new edge. The two extra registers make the toggle's path two
stages longer than the path from that request to ``wr_open``, so the
destination has closed before the edge arrives, even when the two synchronizers
resolve a cycle apart. A request that was already in flight can still be taken
in the few cycles before the destination closes, and the same exchange then
discards its answer.

Only the source's own reset clears the toggle. After a destination reset the
toggle keeps its value, and the mirror copies it for as long as the exchange
keeps the destination closed, so the two ends agree when it reopens. Neither
end then holds a request, which is how a reset of either side clears the
crossing on both sides. An earlier version also cleared the toggle in every
cycle in which ``src_open`` was low. That clear comes one ``clk_usb`` cycle
after the source sees the FIFO's request, when the exchange is already under
way, and with free clocks the formal harness found it arriving one cycle after
the destination had reopened, as a request taken without a send. It held only
while ``clk_usb`` was the slower clock, and it was removed.

The formal proof (``make lib-formal``, ``formal/lib/request_crossing.sby``)
connects the crossing to a real ``bvm_async_fifo``, so that the open flags come
from the real exchange, and resets each side at any time and with any overlap
once its previous exchange has ended. Every ``bvm_sync`` is replaced by a model
whose first stage can take the old value of a changing input for one more
cycle. Both clocks are free, so any ratio and any drift is covered. The clock rule of
the earlier version (a ``clk_sdram`` edge strictly between any two ``clk_usb``
edges, at most two in the closed interval) is kept in the harness under
``BVM_FORMAL_CLOCK_RATIO`` and is not used by the proof. The proof checks the
following:

- every request taken has a send behind it that no reset exchange has
  cancelled, and carries the fields that were sent;
- the hold register does not change while a request is in flight, and it has
  been stable for four ``clk_sdram`` edges when it is taken;
- a send that no reset follows is taken by the sixth ``clk_sdram`` edge.

A cover task reaches a request taken after a reset of each side. Three planted
faults must fail the proof: the toggle taken straight from the synchronizer
(``plant_no_delay``), one extra register only (``plant_one_delay``), and a
mirror that moves only when it takes a request (``plant_no_copy``). The unit
test (``request_crossing_tb`` in ``lib-test``) resets each side in every phase
of a request and both sides in either order, and sends in the first cycle after
each exchange. ``lib-test-planted`` runs it on the first and last of these
faults.

Phase targets and memory test starts
------------------------------------

A PHASE_VIDEO or PHASE_SDRAM write and a memory test start each cross as a
request of ``bvm_request_crossing``, one instance for each. Both sides of the
phase crossings are always open. A board reset clears the source toggle, and the
destination can then take one request that was never sent, with the held target
of the last write. The phase stepper already has that target, because it keeps
its state over the board reset, so the replayed request moves no phase. The
memory test crossing closes its destination while the SDRAM domain is in reset, as
the read-back request does, and the engine ignores a start outside the memory test
mode, which a board reset leaves.

The stepper state, the code counts and the memory test report return by snapshot.
The code count snapshot also carries a two-bit count of CODE_COUNT_CONTROL writes,
taken two ``clk_video`` cycles after capture has the window, so the settled bit of
CODE_COUNT_CONTROL shows counts that capture took after the last write.

Routed delay bounds
-------------------

A crossing is bounded from the clock-to-out of its source flop, through any
routing and logic, to the input of the first flop in the destination clock.
Each bound follows from the crossing's method, with the periods of the
constraints file (6.734 ns for ``clk_video``, 7.500 ns for ``clk_sdram``, 20
ns for ``clk_core``, 10 ns for ``clk_usb`` and 40 ns for ``clk_ref``):

- A Gray pointer changes one bit per source cycle. If every bit arrives within
  one source period, the changes arrive in order and the destination never
  samples two bits in flight. The bound is the smaller of the two periods, so
  that the pointer is also never more than one destination cycle staler than
  the synchronizer stages make it.
- A single flag (a handshake request, acknowledge or echo, a reset warning, a
  status level or an event toggle) has no partner bit. Its bound, one
  destination period, keeps the flag's latency at the number of destination
  cycles that the handshakes and the reset timeouts count on.
- The data of a four-phase handshake (a bundle, a snapshot, a register access)
  is held stable from the edge that raises the request until the acknowledge
  returns. The destination loads it two destination edges after the request
  first reaches its synchronizer, so the data path is bounded by two
  destination periods, without credit for the request's own delay.
- The fields of ``bvm_request_crossing`` change only at a send, on the
  source edge that flips the toggle. The destination samples them at the
  fifth destination edge after the toggle first reaches its synchronizer, so
  they are bounded by four destination periods (30 ns into ``clk_sdram``, 160
  ns into ``clk_ref``), again without credit for the toggle's own delay.
- A domain reset is asserted asynchronously and released through a two-flop
  ``bvm_reset_sync``, whose flops both take the release on their LSR input. The
  sequencer reports a reset done 8 ``clk_ref`` cycles (320 ns) after it
  releases it, so the release must reach both flops within 320 ns less the two
  destination cycles of the synchronizer. The board resets, which no sequencer
  waits for, are given the same bound.

The table gives every crossing that the routed check must find, with the
netlist names it is found by. A synchronizer is named by its instance, and its
first stage is the flop whose input comes from another clock. Handshake data
is named by its source register, because synthesis renames the destination
flops. The bits column is the number of first-stage flop inputs that the
netlist must contain (two per reset synchronizer, whose flops both take the
release), or ``any`` for data.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 9 6 5 12 8

   * - Crossing
     - Netlist names
     - From
     - To
     - Kind
     - Bits
     - Rule
     - Bound (ns)
   * - Capture FIFO write pointer
     - ``u_fpga.u_capture_fifo.rd_ptr_sync``
     - clk_video
     - clk_sdram
     - gray
     - 11
     - smaller period
     - 6.734
   * - Capture FIFO read pointer
     - ``u_fpga.u_capture_fifo.wr_ptr_sync``
     - clk_sdram
     - clk_video
     - gray
     - 11
     - smaller period
     - 6.734
   * - Pixel FIFO write pointer
     - ``u_fpga.u_pixel_fifo.rd_ptr_sync``
     - clk_sdram
     - clk_core
     - gray
     - 11
     - smaller period
     - 7.500
   * - Pixel FIFO read pointer
     - ``u_fpga.u_pixel_fifo.wr_ptr_sync``
     - clk_core
     - clk_sdram
     - gray
     - 11
     - smaller period
     - 7.500
   * - Read-back FIFO write pointer
     - ``u_fpga.u_readback_fifo.rd_ptr_sync``
     - clk_sdram
     - clk_usb
     - gray
     - 11
     - smaller period
     - 7.500
   * - Read-back FIFO read pointer
     - ``u_fpga.u_readback_fifo.wr_ptr_sync``
     - clk_usb
     - clk_sdram
     - gray
     - 11
     - smaller period
     - 7.500
   * - Result FIFO published pointer
     - ``u_fpga.u_result_fifo.rd_ptr_sync``
     - clk_core
     - clk_usb
     - gray
     - 14
     - smaller period
     - 10.000
   * - Result FIFO acknowledged pointer
     - ``u_fpga.u_result_fifo.wr_ptr_sync``
     - clk_usb
     - clk_core
     - gray
     - 14
     - smaller period
     - 10.000
   * - Video clock edge count
     - ``u_fpga.u_video_monitor.u_gray_sync``
     - clk_video
     - clk_ref
     - gray
     - 16
     - smaller period
     - 6.734
   * - Capture FIFO write-side reset flags
     - ``u_fpga.u_capture_fifo.rd_ack_sync, u_fpga.u_capture_fifo.rd_echo_sync``
     - clk_video
     - clk_sdram
     - flag
     - 2
     - destination period
     - 7.500
   * - Capture FIFO read-side reset flags
     - ``u_fpga.u_capture_fifo.wr_ack_sync, u_fpga.u_capture_fifo.wr_echo_sync``
     - clk_sdram
     - clk_video
     - flag
     - 2
     - destination period
     - 6.734
   * - Pixel FIFO write-side reset flags
     - ``u_fpga.u_pixel_fifo.rd_ack_sync, u_fpga.u_pixel_fifo.rd_echo_sync``
     - clk_sdram
     - clk_core
     - flag
     - 2
     - destination period
     - 20.000
   * - Pixel FIFO read-side reset flags
     - ``u_fpga.u_pixel_fifo.wr_ack_sync, u_fpga.u_pixel_fifo.wr_echo_sync``
     - clk_core
     - clk_sdram
     - flag
     - 2
     - destination period
     - 7.500
   * - Read-back FIFO write-side reset flags
     - ``u_fpga.u_readback_fifo.rd_ack_sync, u_fpga.u_readback_fifo.rd_echo_sync``
     - clk_sdram
     - clk_usb
     - flag
     - 2
     - destination period
     - 10.000
   * - Read-back FIFO read-side reset flags
     - ``u_fpga.u_readback_fifo.wr_ack_sync, u_fpga.u_readback_fifo.wr_echo_sync``
     - clk_usb
     - clk_sdram
     - flag
     - 2
     - destination period
     - 7.500
   * - Register request
     - ``u_fpga.u_apb_master.request_sync``
     - clk_usb
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Register acknowledge and core state
     - ``u_fpga.u_usb_bridge.core_status_sync``
     - clk_core
     - clk_usb
     - flag
     - 2
     - destination period
     - 10.000
   * - Video bundle request
     - ``u_fpga.u_video_bundle.req_sync``
     - clk_core
     - clk_video
     - flag
     - 1
     - destination period
     - 6.734
   * - Video bundle acknowledge and resend
     - ``u_fpga.u_video_bundle.ack_sync, u_fpga.u_video_bundle.need_sync``
     - clk_video
     - clk_core
     - flag
     - 2
     - destination period
     - 20.000
   * - SDRAM bundle request
     - ``u_fpga.u_sdram_bundle.req_sync``
     - clk_core
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - SDRAM bundle acknowledge and resend
     - ``u_fpga.u_sdram_bundle.ack_sync, u_fpga.u_sdram_bundle.need_sync``
     - clk_sdram
     - clk_core
     - flag
     - 2
     - destination period
     - 20.000
   * - Read-back request toggle
     - ``u_fpga.u_readback_request.toggle_sync``
     - clk_usb
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - Rate bundle request
     - ``u_fpga.u_rate_bundle.req_sync``
     - clk_core
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - Rate bundle acknowledge and resend
     - ``u_fpga.u_rate_bundle.ack_sync, u_fpga.u_rate_bundle.need_sync``
     - clk_ref
     - clk_core
     - flag
     - 2
     - destination period
     - 20.000
   * - Video snapshot request
     - ``u_fpga.u_video_snapshot.req_sync``
     - clk_core
     - clk_video
     - flag
     - 1
     - destination period
     - 6.734
   * - Video snapshot acknowledge
     - ``u_fpga.u_video_snapshot.ack_sync``
     - clk_video
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - SDRAM snapshot request
     - ``u_fpga.u_sdram_snapshot.req_sync``
     - clk_core
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - SDRAM snapshot acknowledge
     - ``u_fpga.u_sdram_snapshot.ack_sync``
     - clk_sdram
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Video phase target toggle
     - ``u_fpga.u_phase_video_request.toggle_sync``
     - clk_core
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - SDRAM phase target toggle
     - ``u_fpga.u_phase_sdram_request.toggle_sync``
     - clk_core
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - Phase snapshot request
     - ``u_fpga.u_phase_snapshot.req_sync``
     - clk_core
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - Phase snapshot acknowledge
     - ``u_fpga.u_phase_snapshot.ack_sync``
     - clk_ref
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Code count snapshot request
     - ``u_fpga.u_code_snapshot.req_sync``
     - clk_core
     - clk_video
     - flag
     - 1
     - destination period
     - 6.734
   * - Code count snapshot acknowledge
     - ``u_fpga.u_code_snapshot.ack_sync``
     - clk_video
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Memory test start toggle
     - ``u_fpga.u_memtest_request.toggle_sync``
     - clk_core
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - Memory test snapshot request
     - ``u_fpga.u_memtest_snapshot.req_sync``
     - clk_core
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - Memory test snapshot acknowledge
     - ``u_fpga.u_memtest_snapshot.ack_sync``
     - clk_sdram
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Capture clock step notice
     - ``u_fpga.u_capture.u_step_sync``
     - clk_ref
     - clk_video
     - flag
     - 1
     - destination period
     - 6.734
   * - Pin clock step request
     - ``u_fpga.u_speed_bridge.u_pin_step_sync``
     - clk_ref
     - clk_sdram
     - flag
     - 1
     - destination period
     - 7.500
   * - Pin clock step acknowledge
     - ``u_fpga.u_sdram_stepper.g_ack.u_ack_sync``
     - clk_sdram
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - Reset warnings into clk_sdram
     - ``u_fpga.u_reset_ctrl.warn0_sync, u_fpga.u_reset_ctrl.warn3_sync``
     - clk_ref
     - clk_sdram
     - flag
     - 2
     - destination period
     - 7.500
   * - Reset warning into clk_video
     - ``u_fpga.u_reset_ctrl.warn1_sync``
     - clk_ref
     - clk_video
     - flag
     - 1
     - destination period
     - 6.734
   * - Reset warnings into clk_core
     - ``u_fpga.u_reset_ctrl.warn2_sync, u_fpga.u_reset_ctrl.warn5_sync``
     - clk_ref
     - clk_core
     - flag
     - 2
     - destination period
     - 20.000
   * - Reset warning into clk_usb
     - ``u_fpga.u_reset_ctrl.warn4_sync``
     - clk_ref
     - clk_usb
     - flag
     - 1
     - destination period
     - 10.000
   * - Reset warning echoes
     - ``u_fpga.u_reset_ctrl.echo_sync``
     - clk_video, clk_sdram, clk_core, clk_usb
     - clk_ref
     - flag
     - 6
     - destination period
     - 40.000
   * - Host reset requests
     - ``u_fpga.u_reset_ctrl.request_sync``
     - clk_core
     - clk_ref
     - flag
     - 3
     - destination period
     - 40.000
   * - Reset done flags and domain status
     - ``u_fpga.u_reset_ctrl.status_sync``
     - clk_ref
     - clk_core
     - flag
     - 6
     - destination period
     - 20.000
   * - Video clock health
     - ``u_fpga.u_healthy_sync``
     - clk_ref
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - SDRAM initialization done
     - ``u_fpga.u_init_done_sync``
     - clk_sdram
     - clk_core
     - flag
     - 1
     - destination period
     - 20.000
   * - Capture event toggles
     - ``u_fpga.u_video_event_sync``
     - clk_video
     - clk_core
     - flag
     - 6
     - destination period
     - 20.000
   * - Video domain reset
     - ``u_fpga.u_reset_ctrl.video_sync``
     - clk_ref
     - clk_video
     - reset
     - 2
     - settle window
     - 306.532
   * - SDRAM domain reset
     - ``u_fpga.u_reset_ctrl.sdram_sync``
     - clk_ref
     - clk_sdram
     - reset
     - 2
     - settle window
     - 305.000
   * - Core domain reset
     - ``u_fpga.u_reset_ctrl.core_sync``
     - clk_ref
     - clk_core
     - reset
     - 2
     - settle window
     - 280.000
   * - Core board reset
     - ``u_fpga.u_reset_ctrl.core_board_sync``
     - clk_ref
     - clk_core
     - reset
     - 2
     - settle window
     - 280.000
   * - USB and USB link resets
     - ``u_fpga.u_reset_ctrl.usb_sync, u_fpga.u_reset_ctrl.usb_link_sync``
     - clk_ref
     - clk_usb
     - reset
     - 4
     - settle window
     - 300.000
   * - Video board reset
     - ``u_fpga.u_video_board_reset``
     - clk_core
     - clk_video
     - reset
     - 2
     - settle window
     - 306.532
   * - SDRAM board reset
     - ``u_fpga.u_sdram_board_reset``
     - clk_core
     - clk_sdram
     - reset
     - 2
     - settle window
     - 305.000
   * - Video edge counter reset
     - ``u_fpga.u_video_monitor.u_count_reset``
     - clk_ref
     - clk_video
     - reset
     - 2
     - settle window
     - 306.532
   * - Result FIFO board reset
     - ``u_fpga.u_result_fifo.board_rst_sync``
     - clk_usb
     - clk_core
     - reset
     - 2
     - settle window
     - 280.000
   * - Video bundle data
     - ``u_fpga.u_video_bundle.held``
     - clk_core
     - clk_video
     - data
     - any
     - two destination periods
     - 13.468
   * - SDRAM bundle data
     - ``u_fpga.u_sdram_bundle.held``
     - clk_core
     - clk_sdram
     - data
     - any
     - two destination periods
     - 15.000
   * - Rate bundle data
     - ``u_fpga.u_rate_bundle.held``
     - clk_core
     - clk_ref
     - data
     - any
     - two destination periods
     - 80.000
   * - Video snapshot data
     - ``u_fpga.u_video_snapshot.held``
     - clk_video
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - SDRAM snapshot data
     - ``u_fpga.u_sdram_snapshot.held``
     - clk_sdram
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - Read-back request fields
     - ``u_fpga.u_readback_request.held``
     - clk_usb
     - clk_sdram
     - data
     - any
     - four destination periods
     - 30.000
   * - Video phase target fields
     - ``u_fpga.u_phase_video_request.held``
     - clk_core
     - clk_ref
     - data
     - any
     - four destination periods
     - 160.000
   * - SDRAM phase target fields
     - ``u_fpga.u_phase_sdram_request.held``
     - clk_core
     - clk_ref
     - data
     - any
     - four destination periods
     - 160.000
   * - Phase snapshot data
     - ``u_fpga.u_phase_snapshot.held``
     - clk_ref
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - Code count snapshot data
     - ``u_fpga.u_code_snapshot.held``
     - clk_video
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - Memory test fields
     - ``u_fpga.u_memtest_request.held``
     - clk_core
     - clk_sdram
     - data
     - any
     - four destination periods
     - 30.000
   * - Memory test snapshot data
     - ``u_fpga.u_memtest_snapshot.held``
     - clk_sdram
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - Register request data
     - ``u_fpga.u_usb_bridge.reg_addr, u_fpga.u_usb_bridge.reg_wdata, u_fpga.u_usb_bridge.reg_write``
     - clk_usb
     - clk_core
     - data
     - any
     - two destination periods
     - 40.000
   * - Register response data
     - ``u_fpga.u_apb_master.reg_rdata, u_fpga.u_apb_master.reg_err``
     - clk_core
     - clk_usb
     - data
     - any
     - two destination periods
     - 20.000
   * - FT600 clock activity
     - ``u_fpga.u_usb_monitor.u_ref_sync``
     - usb_clk_monitor
     - clk_ref
     - flag
     - 1
     - destination period
     - 40.000
   * - FT600 clock beat
     - ``u_fpga.u_usb_monitor.u_usb_sync``
     - usb_clk_monitor
     - clk_usb
     - flag
     - 1
     - destination period
     - 10.000
   * - FT600 clock divider reset
     - ``u_fpga.rst_ref``
     - clk_ref
     - usb_clk_monitor
     - data
     - any
     - destination period
     - 10.000

The divider of the FT600 clock monitor takes the board reset ``rst_ref``
without a synchronizer in ``usb_clk_monitor``. A release that meets a clock edge
can only shift the divider's phase by one cycle, which no consumer of the
divided clock depends on. The row bounds the path with one period all the same.

The USB link reset synchronizer ``usb_link_sync`` is also set from ``clk_usb``
itself, by the monitor's ``usb_clock_late`` flop (Reset plan, USB link reset).
That input starts and ends in ``clk_usb``, so it is not a crossing. Its release
is synchronized like the others, and its assertion is asynchronous as for every
source of a domain reset.

One of the seven capture event toggles is never raised, so synthesis removes
its synchronizer flops and the table counts six. The lock inputs of the video
clock monitor (PLL lock and the receiver's lock pin) and the board reset button
also pass through synchronizers, but they come from pins, not from a clock of
the design, so they have no routed bound. The ``clk_video`` level of
``u_video_reset_sync`` is synchronized into its own clock and is not a
crossing either, and neither is ``rst_core`` in ``u_core_reset_sync``, which
comes from the last flop of the core's ``bvm_reset_sync`` in ``clk_core`` and is
synchronized only because it asserts between edges. The same holds for
``rst_usb_link`` in the two ``link_reset_stages`` flops in ``clk_usb``.

Routed check
------------

``tools/crossing_delays.py`` checks a routed design against the table above.
It reads the routed netlist (``routed.json``) and nextpnr's JSON report, which
``flow/pnr.sh`` writes with ``--detailed-timing-report``. You can run it on
every seed of a release run with ``make crossing-check``, or on a single
folder::

    python3 tools/crossing_delays.py build/flow/seed-2

The check traces the input of every flop in the routed netlist back through
logic to its startpoints. Each input that is fed from another clock must
belong to a row of the table, either as a first synchronizer stage of a named
instance or as a capture of named handshake data, and every row must find its
count of bits. The figure of each input is nextpnr's own maximum arrival time
at that pin from the detailed report. This arrival is the clock-to-out of the
source flop plus every routing and LUT arc up to the pin, so a path through
logic (the inverted acknowledge of ``bvm_toggle_bundle``, the inverted core
state in ``core_status_sync``) is summed by nextpnr and marked "through logic"
in the output. nextpnr models the global clock networks with no delay, so the
figure leaves out clock skew between the two domains.

The detailed report names one launch clock per net, not per pin. Where an
input is reached from two launch clocks (a reset synchronizer fed from a
``clk_ref`` flop and from the board reset pin), the check takes the larger
arrival and says so.

The check fails, with a ``FAIL`` line, when a crossing in the table is not
found or has a different number of bits, an input has no figure in the report
or a figure that cannot be read, an input is fed from a clock that the table
does not give, a bound does not follow its rule with the periods of the
report, a figure exceeds its bound, or an input fed from another clock is in
no row. ``make crossing-check-selftest`` builds a small routed design and
plants each of these faults, and each must fail. Given real seed folders, the
selftest also adds 8 ns to one capture FIFO pointer bit of each design and
requires the check to fail.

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
   * - ``bvm_record_fifo`` 8192 x 34
     - ``wr_clk``
     - 50
     - 217.4
     - 67
   * - ``bvm_record_fifo`` 8192 x 34
     - ``rd_clk``
     - 100
     - 251.7
     - 133

The 8,192-word record FIFO figures are from one ``make lib-ooc`` run on the tree
of commit 6cf0127, before its read data was registered beside the RAMs (Release
2.3 units out of context). With the registered read, the bridge and the FIFO
together reached 155.01 to 165.07 MHz on seeds 1 to 4 at a target of 133 MHz.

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
       overflow, a raised ``wr_ready`` always has a free slot, no read of an
       unwritten slot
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
   * - every crossing of the table above
     - routed delay against its bound on each seed, every flop input fed
       from another clock listed
     - ``crossing-check``

The proofs use PDR (``abc pdr``), so a pass holds for every depth. They run on
small copies: four slots and 4-bit data for ``bvm_async_fifo``, four slots for
``bvm_record_fifo``. Both clocks are free inputs, so any ratio and any drift is
covered. A synchronizer is modelled as plain flops that always resolve to the
sampled value, so the proofs do not cover metastability itself, which the Gray
rule and the two stages handle. The harness holds both sides in reset for three
edges of each clock at start, and resets a side of ``bvm_async_fifo`` again
only after its previous exchange has finished. ``lib-formal`` also runs each
proof on planted faults, and each must fail.
