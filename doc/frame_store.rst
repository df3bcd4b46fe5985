Frame store protocol
====================

The frame store holds captured frames in the SDRAM between the capture FIFO and
the pixel FIFO. It is divided into 24 slots of 691,200 words. The frame writer
stores frames from the capture FIFO into slots, the frame reader reads stored
frames back and sends them to the block, and the read-back reader reads a
recorded clip back for the host. None of them chooses a slot. The slot manager
(``bvm_slot_manager``, ``clk_sdram``) decides which frame is stored, in which
slot, which stored frame is read next and whether a read-back may start, and it
owns every slot rule in this document.

============  ==========================================================
Slots         Use
============  ==========================================================
0 to 19       the clip, slot k holding frame k of a recording
20 to 23      three form the continuous-mode ring, and the fourth is held or spare
============  ==========================================================

A recorded clip survives continuous mode, and a held frame survives the clip
modes, because none of them share a slot.

Modes
-----

You select the mode in the MODE register. The value reaches ``clk_sdram`` through
a quasi-static bundle, and the manager registers it and applies a new value one
cycle after it arrives.

=====  ===============  =============================================================
MODE   Mode             Operation
=====  ===============  =============================================================
0      idle             nothing is stored and nothing is read
1      continuous       every third frame is stored in the ring, and the reader takes the newest one it has not taken yet
2      clip record      20 consecutive frames are recorded into slots 0 to 19, and the replay follows the recording
3      clip replay      a complete clip is replayed, and nothing is stored
4      memory test      nothing is stored or read, and the memory test engine may use the whole SDRAM (Memory test mode)
=====  ===============  =============================================================

MODE[15:8] is the replay count, the number of passes over the clip in modes 2
and 3. A count of 0 replays without end. When the passes are done the reader
waits until you write MODE again. A new count takes effect two ``clk_sdram``
cycles after it arrives, and it is compared with the passes already made, so
lowering it below them ends the replay.

Continuous
~~~~~~~~~~

The manager counts frame starts and stores the first frame start after entering
the mode, then every third one. A frame is stored in a ring slot that is neither
under read nor the newest stored frame, and the lowest such slot is used. The ring
is always three of slots 20 to 23 (Held frames), so one is always free. The reader is granted the newest stored frame if
it has not been granted before, so a frame is delivered at most once and frames
are delivered in capture order. A frame that the reader does not reach before a
newer one is stored is skipped.

When a stored frame is aborted, the next frame start is stored and the count of
three starts again from it. The same happens after an abort reported between
frames.

Clip record
~~~~~~~~~~~

Entering clip record starts a new recording attempt. The attempt number is
incremented, the clip is emptied and the replay is set to slot 0 of the new
attempt (Attempt numbers gives the rules for the number). Every frame start is then stored, frame k of the
attempt in slot k. After the frame in slot 19 is written whole the clip is
complete and further frame starts are refused until you change the mode.

The replay runs during the recording. Slot k is granted only after the frame in
slot k is written whole, and the slots are granted in order. Since the reader
takes about 42 ms per frame and the writer 16.7 ms, the replay falls behind the
recording and then runs on from the stored clip.

Any abort during the recording, whether of the frame being written or reported
between frames, starts a new attempt at once. The replay restarts at slot 0 of
the new attempt, and a frame of the old attempt that is under read at that moment
is finished but no longer moves the replay on. The clip is therefore complete
only after 20 consecutive frames, each written whole, in one attempt.

The first frame of a new attempt is stored only when the reader holds no clip
slot. The writer needs one frame time per slot and the reader about three, so a
writer that started while the reader held slot j of the old attempt would reach
slot j while it is still under read. Refusing that first frame costs up to three
frame times and is never needed again within the attempt.

Attempt numbers
~~~~~~~~~~~~~~~

The attempt number counts recording attempts from the last board reset. It is
held in two registers that only the board reset clears (``rst_board``), so an
SDRAM-domain reset and a core-domain reset leave it as it was. The first attempt
after a board reset is 1, and every later attempt is one higher than the one
before, whether it was started by entering clip record, by an abort during the
recording or by the manager entering clip record again after an SDRAM-domain
reset. Continuous frames always carry attempt 0, so 0 is never used for a
recording.

The number is 8 bits wide and wraps from 255 to 1. Records of two recordings
can therefore carry the same attempt and slot only when 255 or more attempts
have started between them. Every abort during a recording starts an attempt, so
with video lost once per frame the number can come round again after about
4.2 s (255 frames at 60 Hz). If you must tell recordings apart over a longer
time, read the attempt in STORE_STATUS at least once every 254 attempts and
extend it in the host, or use the record sequence numbers, which run on across
the SDRAM-domain reset.

``rst`` asserts asynchronously and can cut the logic that steps the attempt
close to a clock edge. To keep the number from being corrupted, the step is
first taken into a flop of its own (``attempt_stepped``) and the count
(``attempt_held``) is updated from it in the next cycle. The rules read the sum
of the two, so they see no extra cycle. Only ``attempt_stepped`` can go
metastable, at the edge where the reset asserts, and it has the rest of that
7.5 ns cycle, less the increment, to settle to a step or none. Both keep the
numbers unique.

Clip replay
~~~~~~~~~~~

Clip replay plays a complete clip from slot 0, in order, as many passes as the
replay count asks. If the clip is not complete nothing is read. Leaving clip
record before the clip is complete empties the clip, so an unfinished recording
is never replayed.

Memory test mode
~~~~~~~~~~~~~~~~

MODE bit 2 with MODE[1:0] = 0 selects the memory test mode, in which the memory
test engine writes its patterns over the SDRAM (SDRAM controller and speed
bridge, Memory test). To the manager the mode is idle with these additions, because
the patterns overwrite every slot:

* the clip is emptied at entry, even when it is complete, so a later CLIP_READ of
  a clip slot is refused with status 6,
* the held frame is dropped, at entry, or at the end of a read-back of the held
  slot that runs or is granted in the cycle of the entry,
* a marked grant in flight is finished as in any mode change, but its end
  releases the slot instead of holding it, and an aborted one is not marked
  again.

Every other effect is that of a change to idle (Mode changes). A frame being
written is finished and not published, a frame being read is finished and
delivered, a read-back of the clip is finished and holds the clip until its end,
and the ring is emptied. An armed number stays armed, because it names no frame
yet, and it marks the first ring grant after you leave the mode. HOLD_STATUS
shows the hold as lost once nothing is held, armed or in flight, as after an
SDRAM-domain reset, and the number served is kept, so the level that the bundle
delivers again arms nothing.

The engine starts only after the frame writer, the frame reader, any read-back
and any marked grant have reported their ends. The bridge takes this from the
manager's status: the mode is in force (STORE_STATUS bits 25:21 read 31), no slot
is held by the writer or the reader (bits 4 and 5), no read-back holds the clip
(bit 7), no read-back of the held slot runs (HOLD_STATUS bit 28) and no marked
grant is in flight (HOLD_STATUS bit 25). It registers the result, so MEMTEST_STATUS
shows ready one cycle after the last of these ends and waiting until then. A
start written while the mode waits is kept and runs once it is ready. The wait
lasts at most one frame read at the block's rate, 41.5 ms at 1080p, unless a
read-back runs, which lasts until the host has read it or the USB link is reset.

Leaving the mode is a change from idle to the mode you write. The first frame
granted after it restarts its chain, entering clip record starts a new attempt,
and entering continuous mode stores the next frame start. The controller loads
the SDRAM mode register again before any later transfer of the frame store
(SDRAM controller and speed bridge, Mode register reload). An SDRAM-domain reset
in the memory test mode leaves the manager idle until the bundle delivers the
mode again, which enters the memory test mode again.

The memory test mode is checked in the Memory test model and, beside the hold,
in the Hold model. The frame-store model of Model check leaves it out.

Clip read-back
--------------

You can read a recorded clip back over the USB with CLIP_READ (Host protocol),
for example to run the model on exactly the frames that the block scored. The
read-back reader (SDRAM controller and speed bridge, Read-back reader) asks the
manager for a decision on every request and reads the slot only when it is
granted. A read-back does not change the clip, the replay or the attempt.

A read-back of a clip slot is granted only from a complete clip. That is the case
in clip record once the recording has ended, in clip replay, and in idle or
continuous mode while the clip recorded before is kept. A request for slot 20 to
23 is decided ahead of the clip statuses, as Held frames describes. Any other
request is refused, with the first of these statuses that applies:

======  ==============  ============================================================
Status  Meaning         Condition
======  ==============  ============================================================
0       granted         the clip is complete, and the slot and the range lie in it
5       recording       clip record is in force and its clip is not complete, which includes an entry that waits for a read-back
6       no valid clip   no complete clip is kept
7       slot beyond     ``rb_slot_beyond``, which the bridge sets for a slot above 23
8       range beyond    ``rb_range_beyond``
======  ==============  ============================================================

The decision carries the current attempt, which for a grant is the attempt of
the clip. A granted read-back holds the clip until the reader pulses ``rb_done``
or ``rb_abort``, and STORE_STATUS bit 7 is set meanwhile. A refusal holds
nothing. The block reader may read the slot under read-back at the same time,
because neither of them writes it.

No clip slot is written while a read-back holds the clip. In clip replay, idle
and continuous mode the writer never stores into the clip, and in clip record a
complete clip refuses every frame start. Only a new recording could write it, so
an entry into clip record waits for the read-back.

Entering clip record during a read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When you enter clip record while a read-back holds the clip, the mode change is
taken at once with all its effects (Mode changes), and the clip is emptied as on
every entry into clip record. The new attempt starts in the cycle after the
read-back ends. Its number steps in that cycle, and the first frame start is
decided in the cycle after. Every frame start before then is refused. A
read-back granted in the cycle of the mode change is held, and so is one whose
``rb_done`` arrives in that cycle, so the entry waits for both.

While the entry waits, STORE_STATUS shows mode 2, the attempt of the clip under
read-back, no slots recorded, the clip not complete and bit 7 set. Every
read-back request meanwhile is refused with status 5, so a host that keeps
asking cannot hold the recording back. Only the read-back granted before the
entry delays it. A whole slot takes 13.9 ms at the FT600's full rate, so at most
one frame start at 60 Hz is refused when the host reads at that rate. If the
host stops reading, the read-back and the wait last until it reads again or the
USB link is reset, which aborts the read-back.

The clip is emptied at the mode change rather than at the start of the attempt,
so that STORE_STATUS never reports the old clip as complete in clip record and
no request is granted from a clip that is about to be overwritten.

Held frames
-----------

In continuous mode you can keep one scored frame in the SDRAM and read it back
with CLIP_READ while the ring runs on, so that a long session can be signed off
by sampling without stopping the scoring.

At any time exactly three of slots 20 to 23 form the ring, and the fourth, the
out slot, is either held or spare. The writer and the block reader use only the
ring, so the ring keeps the three slots and every rule of Continuous and Chain
restart, and a hold never changes a restart flag. When a frame is held its slot
leaves the ring and the spare, which holds nothing, joins it. When the held frame
is released its slot becomes the spare. After the board reset and after an
SDRAM-domain reset the out slot is slot 23, and it is spare.

Hold numbers
~~~~~~~~~~~~

You ask for a hold with a number from 1 to 3 in HOLD_REQUEST (Interface, Held
frames). The value reaches ``clk_sdram`` as a level in the mode bundle, so no
request can be lost or repeated. The manager keeps the last number that it served
in a register that only the board reset clears, as it keeps the attempt. It acts
on the level only once the bundle has delivered it after an SDRAM-domain reset.

When the level differs from the number served, no marked grant is in flight and
no read-back of the held slot runs or is granted in that cycle, the manager serves
the level. It releases the held frame, if any, takes the level as served and,
unless the level is 0, arms the number. The next ring grant is then marked with
it, and the marked frame carries the number in its frame information word. Clip
grants are never marked, so an armed number waits through idle and the clip modes
for the next ring grant.

When a marked grant ends, with ``rd_done`` or with ``rd_abort``, the manager
compares its number with the level in that cycle.

.. list-table:: End of a marked grant
   :header-rows: 1
   :widths: 25 35 40

   * - Level
     - ``rd_done``
     - ``rd_abort``
   * - equal to the number
     - the slot is held with the number and the frame number of the grant
     - the next ring grant is marked again with the same number
   * - different
     - the slot stays in the ring, and the level is served in the same cycle
     - the level is served in the same cycle

A new number that arrives while a marked frame is read therefore waits for the
end of that read, so at most one slot is ever held and a number never names two
frames unless you write it again. The compare and the serve at the end of the read
see the level of one cycle. With the serve a cycle later, a level that returned to
the marked number in between would be taken as served and never armed again.

An SDRAM-domain reset drops the held frame, the armed number and any marked
grant. The number served is kept, so HOLD_STATUS shows the hold as lost. The
level that the bundle delivers again after the reset equals the number served and
arms nothing, and a different number written during the reset is served as soon
as it arrives. Frame numbers restart after the reset, so without this rule a
frame stored after the reset would be held under the old number. A mode change
does not touch the hold, and a marked read in progress is finished and judged at
its end as above.

Reading a held frame back
~~~~~~~~~~~~~~~~~~~~~~~~~

A CLIP_READ of slot 20 to 23 is decided ahead of the clip statuses. It is granted,
with attempt 0, when that slot is held and the range lies in it, refused with
status 8 when the range does not, and refused with status 9 otherwise, whether or
not a clip is kept or being recorded. The chunks, check words and reissue rules of
Clip read-back apply unchanged.

A read-back of the held slot holds that slot until ``rb_done`` or ``rb_abort``.
It does not set STORE_STATUS bit 7, because it holds no clip slot, so it never
delays an entry into clip record. A new number that arrives meanwhile waits until
the read-back has ended, so the answer is always whole.

Status
~~~~~~

HOLD_STATUS (Interface, Held frames) is read from ``hold_status``, through the
same snapshot as STORE_STATUS. At most one of armed, in flight, held and lost is
set. Lost can only follow an SDRAM-domain reset, and it is clear while a new
number waits to be served.

Frame information
-----------------

Every granted frame carries four values, which the reader sends to the block in
the frame information word (tag 4). The unpacker presents the attempt and the
slot as ``pix_tag`` = {attempt, 1'b0, hold number, slot} and the restart bit as
``pix_restart``, both with the frame's first pixel.

=======  ==============  ============================================================
Bits     Field           Value
=======  ==============  ============================================================
31:24    attempt         recording attempt, 1 to 255 from the board reset, or 0 for a continuous frame
23       restart         1 when the frame does not continue the chain of the frame granted before it (Chain restart)
22:21    hold number     the number of a marked ring grant (Held frames), 0 for every other frame
20:16    slot            the slot the frame is read from
15:0     frame number    number of the frame start, counted from 0 after an SDRAM-domain reset, modulo 65,536
=======  ==============  ============================================================

The frames of a complete clip have consecutive frame numbers.

Chain restart
-------------

The block counts, for every map block, the frames of one chain in a row in which
the block stayed above its persistence threshold. A chain must therefore be a run
of frames in the order they were stored, with none missing, and the manager marks
every granted frame that does not continue the chain of the frame granted before
it. The block restarts its counts on a marked frame.

In normal operation only the first frame after you select a mode is marked. In
continuous mode every later frame is the ring frame stored next after the one read
before it, and in the clip modes slot k follows slot k - 1. Slot 0 starts every
replay pass and every recording attempt, so it is always marked, and the counts of
a clip cover one pass.

A granted frame carries restart = 1 unless all of these hold:

* a frame was granted earlier since the last SDRAM-domain reset, the last mode
  change and the last recording restart, and that read ended with ``rd_done``,
* for a clip grant, the slot is not slot 0,
* for a ring grant, the frame is the ring frame stored next after the last one
  granted, and no write cut came between the two stores.

A write cut is a ``wr_abort`` (a stored frame cut short, or a frame lost while no
slot is held) or a ``wr_start`` while a slot is held. A ring frame replaced by a
newer one before it was granted (a continuous-mode skip) also breaks the chain.

.. list-table:: Frames that restart
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Frame marked
   * - SDRAM-domain reset
     - the first frame granted after it
   * - mode change
     - the first frame granted in the new mode
   * - start of a replay pass, start of a recording attempt (including one started by an abort)
     - slot 0
   * - read aborted (pixel FIFO reset, core-domain reset)
     - the next frame granted, which in the clip modes is the same slot again
   * - continuous-mode skip
     - the next frame granted
   * - write cut in continuous mode
     - the first frame granted that was stored after the cut

Note that a cut between the store of a ring frame and its grant marks the frame
stored after the cut, not the one granted, because the granted frame still
follows the frame granted before it.

The manager keeps the rule in five flags, so that ``rd_restart`` is one LUT from
registers, chosen by the mode and registered with ``rd_grant``.

=================  =================================================================
Flag               Set when
=================  =================================================================
``chain_open``     a frame was granted since the last rewind and its read was not aborted
``replay_zero``    the next slot to replay is slot 0
``ring_linked``    the last ring grant was the newest stored frame, with no write cut since its store
``newest_clean``   no write cut came since the newest ring frame was stored
``newest_linked``  the newest ring frame was stored while ``ring_linked`` held
=================  =================================================================

A ring store copies ``ring_linked`` into ``newest_linked`` and clears it, which is
how a skip breaks the chain. A grant takes the events of its own cycle after it
(Timing), so a ring frame stored in the cycle of the grant of the frame before it
continues the chain, and a cut in the cycle of a grant marks the frame stored
after the cut.

A hold does not break the chain. A marked grant is judged like any other grant,
and holding or releasing a frame moves only the out slot, which the writer and the
reader never use, so the ring frames carry the same restart flags with and
without holds.

The block has restart causes of its own (Banding-visibility block prototype:
specification, Persistence chain), so a read aborted by a core-domain reset
restarts the chain twice, which is harmless.

Mode changes
------------

A mode change takes effect for the next frame start and the next grant. A frame
that the writer or the reader has in progress is finished by its owner, and its
slot stays protected until then.

.. list-table:: Mode changes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Effect of a mode change
   * - frame being written
     - finished, but never published. A ring frame is not offered to the reader and a clip frame does not count.
   * - frame being read
     - finished and delivered, but it no longer moves the replay on
   * - ring
     - emptied, so after a return to continuous mode only new frames are read
   * - clip
     - kept if complete, emptied if not
   * - replay
     - restarts at slot 0 with no passes made
   * - read-back
     - finished, and the clip stays held until then. An entry into clip record waits for it (Clip read-back).
   * - hold
     - unchanged. A held frame stays held, an armed number waits for the next ring grant, and a marked read is judged at its end (Held frames).

These effects are the same for every change between two modes. The new mode then
starts as its own section describes, so entering clip record starts a new attempt
and entering continuous mode stores the next frame start.

The frame written across the change is not published because its mode and
attempt are no longer current. The writer needs no notice of the change, and the
slot is free again when it reports the frame's end.

Aborts and resets
-----------------

.. list-table:: Aborts and resets
   :header-rows: 1
   :widths: 25 45 30

   * - Event
     - Outcome
     - Resumes without host action
   * - capture abort (tag 8) or capture FIFO reset
     - the writer reports ``wr_abort`` and its slot is freed. In clip record the recording restarts unless the clip is complete.
     - at the next frame start
   * - video-domain reset, lost video clock
     - the same, through the capture FIFO reset
     - at the next frame start
   * - pixel FIFO reset, core-domain reset
     - the reader reports ``rd_abort`` and its slot is freed
     - in continuous mode at the next stored frame, in clip modes by reading the same slot again
   * - USB link reset, or any reset exchange of the read-back FIFO
     - the read-back reader reports ``rb_abort`` once its granted bursts have returned, and the clip is released
     - a waiting entry into clip record starts its attempt in the next cycle. The host sends CLIP_READ again.
   * - SDRAM-domain reset
     - every slot is invalid, the clip and the held frame too. A read-back and an entry waiting for it are dropped, and so are an armed number and a marked grant. Frame numbers restart, and the attempt number and the number served are kept.
     - in the mode you set, recording a new clip in clip record

After an SDRAM-domain reset the manager starts idle and the bundle sends the mode
again, so the manager enters your mode as if you had just written it. In clip
record this starts the next attempt and a new recording, in continuous mode the
next frame start is stored, and in clip replay nothing is read until you record a
clip again. A core-domain reset does not reach the manager, so it changes
neither the attempt nor the clip.

An aborted replay read is repeated so that every pass delivers every slot to the
block. An aborted continuous read is not repeated, because a newer frame follows
within three frame times.

Writer and reader interface
---------------------------

=====================  ====  =====  ============================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ============================================================
``clk``, ``rst``       in    1      ``clk_sdram`` and its reset
``rst_board``          in    1      board reset in ``clk_sdram``, clears only the attempt and the number served
``mode``               in    3      MODE[2:0], valid at any time. Bit 2 selects the memory test mode whatever bits 1:0 hold
``replay_count``       in    8      MODE[15:8], valid at any time
``hold_level``         in    2      HOLD_REQUEST[1:0], valid while ``hold_valid`` is high
``hold_valid``         in    1      the mode bundle has delivered its value since the SDRAM-domain reset
``wr_start``           in    1      pulse, a tag-1 word is at the capture FIFO head
``wr_decision``        out   1      pulse two cycles after ``wr_start``
``wr_accept``          out   1      with ``wr_decision``, the frame is to be stored
``wr_slot``            out   5      with ``wr_decision``
``wr_attempt``         out   8      with ``wr_decision``
``wr_frame_number``    out   16     with ``wr_decision``, also for a refused frame
``wr_done``            in    1      pulse, the accepted frame is written whole
``wr_abort``           in    1      pulse, the accepted frame is cut short, or a frame was lost while no slot was held
``rd_req``             in    1      level, the reader is idle and the pixel FIFO is out of reset
``rd_grant``           out   1      pulse, a frame is granted
``rd_slot``            out   5      with ``rd_grant``
``rd_attempt``         out   8      with ``rd_grant``
``rd_frame_number``    out   16     with ``rd_grant``
``rd_restart``         out   1      with ``rd_grant``, the frame does not continue the chain
``rd_hold``            out   2      with ``rd_grant``, the number of a marked grant, else 0
``rd_done``            in    1      pulse, the granted frame is read whole
``rd_abort``           in    1      pulse, the granted frame is dropped
``rb_req``             in    1      level, the read-back reader asks for a decision
``rb_slot``            in    5      with ``rb_req``, bits 4:0 of the command's slot word
``rb_slot_beyond``     in    1      with ``rb_req``, the command's slot word is above 23
``rb_range_beyond``    in    1      with ``rb_req``, the requested range does not lie in the slot
``rb_decision``        out   1      pulse two cycles after ``rb_req`` is taken
``rb_grant``           out   1      with ``rb_decision``, the read-back is granted
``rb_status``          out   4      with ``rb_decision``, 0 or the refusal status (Clip read-back)
``rb_attempt``         out   8      with ``rb_decision``, the current attempt, or 0 for slot 20 to 23
``rb_done``            in    1      pulse, the granted read-back has ended whole
``rb_abort``           in    1      pulse, the granted read-back was cut
``status``             out   32     STORE_STATUS
``hold_status``        out   32     HOLD_STATUS
``frames_stored``      out   1      pulse per ``wr_done`` of a held slot
``frames_read``        out   1      pulse per ``rd_done`` of a held slot
=====================  ====  =====  ============================================================

The writer must follow these rules:

* ``wr_start`` only while it holds no slot and has no decision pending,
* after an accepted decision, exactly one ``wr_done`` or ``wr_abort``,
* after a refused decision, skip the frame, and pulse ``wr_abort`` if the
  skipped frame is cut short,
* pulse ``wr_abort`` for a capture abort or a capture FIFO reset seen while it
  holds no slot, because the frame sequence is broken even though no slot is
  lost.

The reader raises ``rd_req`` while it is idle. A grant can arrive one cycle after
``rd_req`` falls, and the reader must then take it and answer ``rd_abort``. After
every grant the reader sends exactly one ``rd_done`` or ``rd_abort``.

The read-back reader raises ``rb_req`` with its three fields and holds them until
``rb_decision``. The manager takes a request in a cycle in which it sees
``rb_req`` with no request pending, no read-back held and ``rb_decision`` low, so
``rb_req`` must be low in the cycle after ``rb_decision``. It may fall in the
cycle of ``rb_decision`` itself. After a grant the read-back reader sends exactly
one ``rb_done`` or ``rb_abort``, and after a refusal neither.

Timing
~~~~~~

The manager registers ``wr_start`` and decides the frame in the next cycle from
its registers alone, ahead of every other event of that cycle. The decision is
therefore the one the start would get if it were taken last in its own cycle,
and ``wr_decision`` follows two cycles after ``wr_start``. A read-back request is
registered and decided the same way, beside the frame start, and
``rb_decision`` follows two cycles after the request is taken. The two decisions
never compete for a slot, because a read-back is granted only from a complete
clip and a clip frame is accepted only into an incomplete one. The other events
of a cycle are taken in the order grant, hold serve, mode change, writer end,
reader end, read-back end, and each sees the result of the ones before it. A grant needs
only the registered state. The attempt of an entry into clip record that waited
for a read-back starts at the place of the mode change, in the cycle after the
read-back end.

=========================  ===================================================
Input                      Taken by the manager
=========================  ===================================================
``mode``                   one cycle after it changes
``replay_count``           two cycles after it changes
``hold_level``             one cycle after it changes, like ``mode``
``wr_start``               decided in the next cycle, ``wr_decision`` one cycle later
``wr_done``, ``wr_abort``  in the cycle they arrive
``rd_req``                 granted in the cycle it is seen, ``rd_grant`` one cycle later
``rd_done``, ``rd_abort``  in the cycle they arrive
``rb_req``                 decided in the next cycle, ``rb_decision`` one cycle later
``rb_done``, ``rb_abort``  in the cycle they arrive, last
=========================  ===================================================

A grant can name the attempt that an abort in the same cycle ends. That frame is
whole and is delivered, and the replay then restarts with the new attempt. A
decision is likewise taken before a mode change of the same cycle, so it follows
the old mode, and a frame accepted that way is stale at once and is never
published. A read-back granted in the cycle of an entry into clip record is held
when the mode change is taken, and a read-back that ends in that cycle is still
held, so in both cases the entry waits (Entering clip record during a
read-back).

A ring grant takes the armed number of its own cycle, so a level that arrives in
the cycle of a marked grant is served only at the grant's end. A serve is taken
after the grant and before the ends of reads, and it never meets the end of a
marked grant or of a read-back of the held slot, because both hold it back until
the cycle of their end. The end of a marked grant compares the number with the
level registered in that cycle and, if they differ, serves the level in the same
cycle. A read-back request for a ring slot is decided from the registers of its
decision cycle, so a frame held in that cycle is not yet seen and is refused with
status 9, and a release in that cycle is held back by the grant. The number
served moves through a step flop like the attempt, so the rules see it in the
cycle after the serve.

An entry into the memory test mode is a mode change in this order. A serve in its
cycle comes first and stays armed, a held frame is dropped in the cycle of the
entry unless a read-back of it runs or is granted in that cycle, and a marked
grant that ends in that cycle, after the mode change, is released. A drop that
waited for a read-back is taken in the cycle after the read-back end.

A ``wr_start`` while a slot is held closes that frame as aborted in the cycle of
the start, and sets the protocol error flag. A second ``wr_start`` while a
decision is pending, and a ``wr_done`` or ``rd_done`` without a slot, set it too.
A ``wr_abort`` while a decision is pending is taken as a lost frame while no slot
is held. If it restarts the recording in the cycle that the pending frame is
accepted, that frame is stale at once. An ``rb_req`` while a read-back is held,
outside the cycle of its ``rb_decision``, sets the flag and is not taken. An
``rb_done`` or ``rb_abort`` without a held read-back, or both in one cycle, set
it too.

Status
------

STORE_STATUS is read from ``status``.

=======  ====================================================================
Bits     Field
=======  ====================================================================
1:0      mode in force, 0 in the memory test mode
2        clip complete
3        replay finished (the replay count is not 0 and the passes reached it)
4        the writer holds a slot
5        the reader holds a slot
6        protocol error seen since the SDRAM-domain reset
7        a read-back holds the clip
15:8     current attempt
20:16    slots recorded in the current attempt, 0 to 20
25:21    next slot to replay, or 31 in the memory test mode
31:26    passes made, held at 63
=======  ====================================================================

FRAMES_STORED counts ``frames_stored`` and FRAMES_READ counts ``frames_read``.

Model check
-----------

The protocol was model-checked in Murphi before the RTL was written, and
``make model`` runs the check again outside CI. It needs the Debian package rumur
(``apt-get install rumur``) and takes five to nine minutes on 15 cores with the machine shared. The model ``model/proto/frame_store.m`` has the writer, the reader and the
manager as agents that exchange messages over one-place channels, with the host and the
resets acting at any time. A message that the receiving state does not expect
fails an assertion. The read-back client stands for the host's CLIP_READ and the
read-back reader together. It can ask for a clip slot, or beyond the clip, at
any time outside the quiet window, and its read can end whole or cut at any
time. The manager keeps no pipeline. A frame start waits one cycle
in a register, which the model's one-place writer channel already covers, and
the registered mode and replay count only lengthen the bundle's delay, so no
separate pipeline model is needed.

These properties are checked in every reachable state:

* never read while written, counting a decision or grant still in flight and a
  read-back from its grant to its end,
* a granted slot holds a whole frame of the attempt that the grant names,
* a read-back is granted only while every clip slot holds a whole frame of the
  current attempt in order, and never beyond the clip,
* a read-back holds its slot until it ends, and no attempt starts meanwhile,
* no read-back is asked for while one is held, which would mean that the manager
  kept a hold that its reader has lost,
* the ring grant is the newest stored frame and newer than the last one granted,
* the replay grants slot 0 of a new attempt first, then the next slot, or the
  same slot after an aborted read,
* no grant or new recording uses an attempt after the manager has taken its
  abort, and a new attempt begins at slot 0,
* the first attempt after an SDRAM-domain reset has another number than the
  one in use when the reset came,
* the clip is complete only when every slot holds a whole frame of the current
  attempt, each following the one before it with no frame between them,
* in clip record the replay never passes the recording,
* a frame is granted without the restart bit only when it is the next stored
  frame after the last one granted, in one mode and one attempt, and that read
  ended whole. For the clip the next stored frame is the next slot of the
  attempt with no frame between the two stores, and for the ring it is the ring
  frame that the writer finished next after the granted one, with no cut between
  the two,
* no deadlock, which means that once the host and the environment go quiet, a
  further grant and a complete recording can still be reached, unless nothing is
  left to do, and a granted read-back can still end. This is shown as
  reachability from every quiet state, not for every schedule.

In the quiet window in clip record, a host that was reading back asks for the
same slot again at once after each refusal and each end, and its request stays
pending. The recording must still be able to complete from every such state,
including an entry into clip record that waits for the read-back. This shows
that requests cannot keep a recording waiting. A request that only waits for its
decision changes nothing else, so outside the quiet window the request and its
decision are one step.

The model is smaller than the design in these ways:

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Model
     - Left out
   * - clip
     - 3 slots
     - nothing that depends on the slot count
   * - ring
     - 3 slots
     - nothing
   * - attempt numbers
     - 1 to 3, the current attempt numbered 1
     - the wrap after 255, covered by a named test
   * - replay count
     - 0, 1 and 2, chosen with each entry into a clip mode
     - counts above 2
   * - frame numbers
     - not modelled
     - checked by the testbench
   * - frame contents and timing
     - a frame is one step
     - SDRAM bursts and rates
   * - channels
     - one message each way
     - nothing, since each agent waits for the answer
   * - write cuts
     - writer aborts and frames lost between frames
     - a ``wr_start`` while a slot is held, which the manager takes as an abort
   * - events of one cycle
     - separate steps, taken in any order
     - the manager's fixed order of a cycle, covered by the testbench
   * - read-back slots
     - slots 0 and 2, the first and the last that a new attempt writes
     - slot 1, which no read-back rule treats apart
   * - read-back beyond the clip
     - one request that stands for a slot or a range beyond it
     - the order of statuses 7 and 8, covered by the testbench
   * - read-back end
     - one step for ``rb_done`` and ``rb_abort``
     - nothing, since the manager treats both alike
   * - read-back in the quiet window
     - asks again only in clip record
     - repeated read-backs in the other modes, where no recording can wait

The ghost state that checks the data is dropped whenever the manager drops the
slots it describes. The ghost that holds the attempt in use at an SDRAM-domain
reset equals the attempt until the next one starts, and is then cleared. The
ghost of the restart check keeps the last grant, the number of ring frames
finished since it (0 to 2), whether a cut came since the newest ring frame was
finished and whether one came before it. It forgets the last grant as soon as no
frame can follow it any more: after an aborted ring read, a cut with no ring
frame finished since the grant, or a third ring frame finished.

Two values are kept in one form only, because no rule can tell their forms
apart:

* Attempt numbers are only compared for equality, and each new attempt takes the
  next number of 1 to 3. The current attempt is therefore always numbered 1, and
  a new attempt renumbers every older attempt that a slot, a channel or the ghost
  still holds (1 becomes 3, 2 becomes 1 and 3 becomes 2). Until the first attempt
  after power-up the attempt is 0, as in the design.
* Only the clip modes read the replay count. It is undefined in idle and
  continuous mode, and the host chooses it in the same step as the MODE write
  that enters a clip mode and can change it while a clip mode is in force.

Both give the same reachable behaviour as a model that keeps every number, with
far fewer states (Model run times). The property "reader keeps delivering" asks
for a grant that can be reached from every quiet state, a grant on its way to the
reader counting as one. Up to release 2.2 a ghost flag marked the first grant of
the quiet window, which kept a second copy of every quiet state reached after it
and asked for one grant only.

Nearly all states lie in continuous mode. The two planted bugs that only a
liveness property catches explore every state before they fail, so they run
with continuous mode left out (``CONTINUOUS_MODE: 0``), in about 92,000 states
each. Both bugs concern clip record alone. ``make model`` compiles the
verifiers of the three models, 42 in all, four at a time and then runs them one
after the other, each within five minutes.

Findings
~~~~~~~~

Writing and running the model settled these rules.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 40 40 20

   * - Case found
     - Rule
     - Test
   * - a grant crosses the writer's abort of the same attempt
     - allowed, since the frame is whole, and the replay then restarts with the new attempt
     - ``model_grant_crosses_abort``
   * - a frame end from an earlier attempt arrives after the attempt number has wrapped back to its value
     - staleness is a flag on the held slot, never an attempt compare
     - ``model_attempt_wrap_stale_done``
   * - a ring frame ends while the previous newest frame is being granted
     - the newest frame is the newest whose end the manager has taken
     - random runs
   * - a frame is in progress across a mode change, and the first model explored over 264 million states without finishing
     - the frame is not published, the ring is emptied and an unfinished clip is dropped
     - ``mode_change_mid_frame``
   * - a write cut comes between the store of a ring frame and its grant. A first, smaller ghost of the restart check missed it, and the planted bug that ignores such a cut passed
     - the cut marks the frame stored after it, which needs ``newest_clean`` beside ``ring_linked``. The ghost now keeps whether a cut came before and since the newest store
     - ``cex_restart_cut_before_grant``
   * - the restart rule with a ghost that kept a cut flag for every ring slot explored 101 million states in 150 s and had not proved liveness after 600 s
     - the ghost forgets the last grant once no frame can follow it, and keeps two cut flags instead of three
     - none (model size)
   * - a read-back is granted in the same cycle as an entry into clip record, before the manager sees it held
     - the read-back decision comes first in the cycle, so the grant is held when the mode change is taken and the entry waits
     - ``readback_grant_beside_record_entry``
   * - a read-back ends in the cycle of an entry into clip record
     - the end is taken last, so the entry waits and starts its attempt in the next cycle, as after any other end
     - ``readback_end_beside_record_entry``
   * - an entry that kept the complete clip while it waited would show it as complete in STORE_STATUS and could grant read-backs from it
     - the entry empties the clip at once and only the attempt waits, so every request during the wait is refused with 5
     - ``readback_record_entry_status``
   * - the read-back client as first written asked for any clip slot and kept asking in every mode of the quiet window. The model had 67,256,430 states and its liveness pass took 400 s of 494 s
     - the client asks for slots 0 and 2 and keeps asking only in clip record, and the liveness runs of planted bugs leave continuous mode out
     - none (model size)
   * - the design run took 198 s of its 300 s in release 2.2 and up to 290 s with the machine shared, 27,150,264 states, and the liveness pass on one thread took more than half of it
     - the current attempt is always numbered 1, the replay count is undefined outside the clip modes, and "reader keeps delivering" needs no ghost flag
     - none (model size)

Each planted bug gave a counterexample, and each counterexample is a named test.

.. list-table:: Planted bugs
   :header-rows: 1
   :widths: 40 35 25

   * - Bug
     - Caught by
     - Test
   * - a new attempt starts while the reader holds a clip slot
     - never read while written
     - ``cex_new_attempt_overruns_reader``
   * - a frame lost between recorded frames does not restart the recording
     - clip complete only after consecutive whole frames
     - ``cex_lost_frame_restarts_recording``
   * - the ring writer ignores the slot under read
     - never read while written
     - ``cex_ring_writer_avoids_reader``
   * - a new attempt also waits while the reader only requests
     - recording completes (liveness)
     - ``cex_new_attempt_ignores_request``
   * - a stale read moves the replay on
     - replay never passes the recording
     - ``cex_stale_read_keeps_replay``
   * - an SDRAM-domain reset sets the attempt back to 0
     - first attempt after the reset has another number
     - ``attempt_survives_sdram_reset``, ``clip_attempt_survives_resets``
   * - a ring store does not end the link, so a skipped frame keeps the chain
     - grant without restart only for the next stored frame
     - ``restart_continuous_skip``
   * - a write cut after the grant of a ring frame leaves the chain linked
     - grant without restart only for the next stored frame
     - ``cex_restart_cut_after_grant``, ``restart_continuous_abort_between``
   * - a grant links the chain even after a cut since the granted frame's store
     - grant without restart only for the next stored frame
     - ``cex_restart_cut_before_grant``
   * - a read-back is granted during a recording for a slot that the attempt has already written
     - read-back granted only from a complete clip
     - ``cex_readback_granted_while_recording``
   * - a mode change drops the read-back's hold
     - read-back holds its slot until it ends
     - ``cex_readback_hold_across_mode_change``
   * - an entry into clip record during a read-back accepts frames at once
     - never read while written
     - ``cex_readback_record_entry_waits``
   * - an SDRAM-domain reset keeps the read-back's hold
     - no read-back asked for while one is held
     - ``cex_readback_sdram_reset_drops_hold``
   * - a new attempt also waits while a read-back is only asked for
     - recording completes (liveness)
     - ``cex_readback_request_delays_recording``

Hold model
~~~~~~~~~~

The frame-store model has no room for a fourth ring slot, so the hold is checked
in a second model, ``model/proto/hold.m``, of continuous mode and the memory test
mode. It has the
same agents, channels and quiet window as the frame-store model. The writer takes
frame starts, stores and write cuts, and the block reader takes ring grants and
ends them with ``rd_done`` or ``rd_abort``. The ring has three slots and the out
slot is held or spare. At any step the host can write HOLD_REQUEST with a level
of 0 to 2, so a write can fall between a marked grant and its end or beside
either. The host can also change the mode between continuous mode, the memory
test mode and a third mode that stands for idle and the clip modes, and ask for
a read-back of any of slots 20 to 23. An entry into the memory test mode drops the
held frame, at once or at the end of a read-back of it, and releases a marked
grant in flight at its end. An SDRAM-domain reset clears the manager,
except the number served, and marks the manager's copy of the bundle invalid. The
bundle then delivers the level again in a later step.

These properties are checked in every reachable state:

* at most one slot is held, and the held slot is the out slot,
* the number of the held frame and of a marked grant in flight is the number
  served, so the manager needs no register of its own for either,
* an armed number, a marked grant in flight and a held frame exclude one another,
* a held slot is never written and never granted to the block reader,
* the writer always finds a free ring slot, and neither the writer nor the block
  reader is given the out slot,
* never read while written, and never read back while written,
* a read-back is granted only for the held slot,
* a ring grant is a whole frame, the newest stored, and newer than the last one
  granted,
* a frame is held only under the current level. Once a frame is held under a
  number, no other frame is held under it until the level has left that number
  and come back,
* once the host and the environment go quiet in continuous mode, the level is
  served and a frame is held under it, unless an SDRAM-domain reset or an entry
  into the memory test dropped the number served, and the block reader is still
  granted frames.

The check of hold numbers keeps one ghost bit, which is set when a frame is held
and cleared by every write that changes the level. It follows the host, so an
SDRAM-domain reset leaves it set. An entry into the memory test also sets it when
a marked grant of the current level is in flight, because that number has named
the frame that the entry loses. The model has 4,289,288 states, against
2,860,060 without the memory test mode. Its design run took 88 s on 15 threads
with the machine shared (load average 26 to 29), of which the search took 73 s.

.. list-table:: Hold model sizes
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Model
     - Left out
   * - modes
     - continuous, the memory test, and one mode for idle and the clip modes
     - clip slots, clip grants and clip read-backs, and the memory test engine and its waits (Memory test model)
   * - hold levels
     - 0, 1 and 2
     - level 3, which no rule treats apart
   * - frames
     - every frame start in continuous mode is stored
     - the frame rate phase, frames lost between frames, frame numbers
   * - chain
     - not modelled
     - the restart flag, which a hold never changes and the frame-store model checks
   * - read-back
     - a request for slot 20 to 23 decided in the same step, one step for ``rb_done`` and ``rb_abort``
     - the range, the chunks, and status 8
   * - status
     - not modelled
     - HOLD_STATUS, HOLD_INFO, HOLD_CRC and the scoring of a marked frame
   * - number served
     - one step for a serve
     - the metastable step flop, since a reset before or after the serve gives its two outcomes
   * - events of one cycle
     - separate steps, taken in any order
     - the manager's fixed order of a cycle, covered by the testbench

Writing and running the model settled these cases.

.. list-table:: Hold model findings
   :header-rows: 1
   :widths: 40 40 20

   * - Case found
     - Rule
     - Test
   * - a marked grant ends with another level and the level comes back to the number served in the next cycle, before the serve. Nothing is armed again and HOLD_STATUS shows lost with no reset (3,250,348 states)
     - a level that differs at the end of a marked grant is served in the cycle of the end
     - ``cex_hold_level_back_after_marked_end``
   * - the first run with the memory test mode failed on "a number names one frame". A marked grant of number 1 was in flight at the entry with the level already at 2, its end served 2, and the ghost had counted the frame held under 2 as named
     - the entry counts the number of a marked grant as named only while it is the level. The rule of the manager was right and is unchanged
     - none (ghost)

Each planted bug gave a counterexample, and each counterexample is a named test.

.. list-table:: Planted bugs of the hold model
   :header-rows: 1
   :widths: 40 35 25

   * - Bug
     - Caught by
     - Test
   * - a level is served while a marked grant is read
     - held and marked numbers are the number served
     - ``cex_hold_serve_waits_for_marked_end``
   * - an SDRAM-domain reset clears the number served
     - a number names one frame
     - ``cex_hold_served_survives_sdram_reset``
   * - a release does not wait for the read-back of the held slot
     - never read back while written
     - ``cex_hold_release_waits_for_readback``
   * - a release puts the out slot back to 23
     - ring grant of the out slot
     - ``cex_hold_release_keeps_out_slot``
   * - an aborted marked grant with the level unchanged is not armed again
     - hold request served (liveness)
     - ``cex_hold_abort_rearms``
   * - a read-back of the spare is granted
     - read-back granted only for the held slot
     - ``cex_hold_readback_of_spare_refused``
   * - the writer's choice ignores the out slot
     - writer never given the out slot
     - ``cex_hold_writer_skips_out_slot``
   * - a level that differs at the end of a marked grant is served a cycle later
     - hold request served (liveness)
     - ``cex_hold_level_back_after_marked_end``
   * - a hold leaves the out slot where it was
     - held slot is the out slot
     - ``cex_hold_moves_out_slot``
   * - ring grants stop while a frame is held
     - reader keeps delivering (liveness)
     - ``cex_hold_ring_runs_while_held``
   * - the writer never takes slot 23
     - no free ring slot
     - ``cex_hold_writer_takes_slot_23``
   * - the writer's choice ignores the slot under read
     - never read while written
     - ``cex_hold_writer_avoids_reader``
   * - an entry into the memory test drops the held frame while a read-back of it runs
     - never read back while written
     - ``cex_hold_test_entry_waits_for_readback`` (not yet written)
   * - the end of a marked grant that an entry into the memory test crossed holds its slot
     - a number names one frame
     - ``cex_hold_test_entry_releases_marked`` (not yet written)

Memory test model
~~~~~~~~~~~~~~~~~

The memory test mode is checked in a third model, ``model/proto/memtest.m``,
because its rules concern the ends of every client of the frame store and not the
choice of slots. It has the frame writer, the block reader, the read-back reader,
the manager and the memory test engine, with the same one-place channels and
quiet window as the frame-store model, and no slot numbers. The writer stores a
ring frame in continuous mode and is refused in every other mode. The reader is
granted the newest ring frame in continuous mode and the clip in clip replay, and
a ring grant is marked when a number is armed. The read-back reader reads the
clip while one is kept, or the held frame. A complete clip is kept from power-up.

At any step the host can write MODE with idle, continuous, clip replay or the
memory test, write HOLD_REQUEST with 0 or 1, ask for a read-back, and start a run
while the memory test mode is in force. The writer and the reader can abort, and
the SDRAM-domain reset can come, at any step. The engine starts a waiting run once
the manager's state shows the waits over, as the bridge reads them from
STORE_STATUS and HOLD_STATUS, and stops it in the step that leaves the mode. The
entry is thus reached from continuous mode with a decision accepted, a frame
being written, a grant on its way or a frame being read, with a marked grant in
flight or a frame held, and from clip replay with the clip under read and with a
read-back of the clip or of the held frame running, in every order of these
events.

These properties are checked in every reachable state:

* the engine never runs while the writer has a decision accepted or a frame in
  progress, the reader has a grant or a frame, a read-back runs or a marked grant
  is in flight,
* no frame is held in the memory test mode, except while a read-back of it holds
  back its drop,
* no frame that was stored when a run started, whether a ring frame, the clip or
  the held frame, is delivered or read back later,
* a number whose frame an entry or an SDRAM-domain reset lost, armed, in flight
  or held, holds no other frame until a new level has been served,
* the first grant after a mode change, an SDRAM-domain reset or an aborted read
  restarts its chain,
* once the host and the environment go quiet, a waiting run starts, the reader
  is still granted frames in continuous mode and in clip replay with a clip, and
  every read-back ends.

The design run has 49,180 states and takes under a second.

.. list-table:: Memory test model sizes
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Model
     - Left out
   * - modes
     - idle, continuous, clip replay and the memory test
     - clip record, whose entry into and exit from the memory test act as those of the other modes
   * - slots
     - not numbered
     - the ring, the out slot and the clip slots, which the other two models check
   * - clip
     - one complete clip, kept from power-up until the memory test empties it
     - a new recording after the memory test
   * - hold levels
     - 0 and 1
     - numbers 2 and 3
   * - engine
     - a run that waits, runs and ends
     - the tests, patterns, range and report registers
   * - start
     - taken only while the mode is in force and no run waits or runs
     - the separate crossings of MODE and of the start
   * - status
     - not modelled
     - MEMTEST_STATUS, the lost state of HOLD_STATUS and code 31 in STORE_STATUS
   * - wait of the bridge
     - read from the manager's state in the step of the start
     - the register that shows ready one cycle after the last end
   * - exit
     - the run stops in the step of the mode change
     - bursts already taken by the arbiter or the controller, the cycle in which the bridge still sees the mode, and the reload of the mode register
   * - drop after a read-back
     - in the step of the read-back end
     - the cycle between the end and the drop, in which the manager takes no read-back request
   * - chain
     - a mode change, a reset and an aborted read end it
     - write cuts and skips, which the frame-store model checks
   * - events of one cycle
     - separate steps, taken in any order
     - the manager's fixed order of a cycle

Writing the model settled two points. A marked grant in flight always has the
reader busy, so the wait for HOLD_STATUS bit 25 adds nothing to the wait for
STORE_STATUS bit 5, and a planted bug that drops it alone would not be
caught. When the level has changed before the end of a marked grant that an
entry crossed, the end serves the new level as usual. That number names no frame
yet, so it stays armed through the mode and marks the first ring grant after you
leave it.

Each planted bug gave a counterexample. Each counterexample is named below for
the speed bridge and slot manager testbenches, which do not yet run these cases.

.. list-table:: Planted bugs of the memory test model
   :header-rows: 1
   :widths: 40 35 25

   * - Bug
     - Caught by
     - Case
   * - the engine starts at entry
     - engine never runs beside a frame-store client
     - ``cex_memtest_waits_for_readback``
   * - the end of a marked grant that an entry crossed holds its slot
     - a lost number holds no other frame
     - ``cex_memtest_marked_end_releases``
   * - an aborted marked grant that an entry crossed is armed again
     - a lost number holds no other frame
     - ``cex_memtest_marked_abort_not_armed``
   * - an entry from idle keeps the clip
     - no clip read back after a run
     - ``cex_memtest_idle_entry_empties_clip``
   * - the engine also waits for an armed number
     - memory test run starts (liveness)
     - ``cex_memtest_armed_number_waits``
   * - the engine ignores a read-back of the clip
     - engine never runs beside a frame-store client
     - ``cex_memtest_waits_for_readback``
   * - leaving the mode does not stop a run
     - engine never runs beside a frame-store client
     - ``cex_memtest_exit_stops_run``
   * - leaving the mode cancels the release of a marked grant
     - a lost number holds no other frame
     - ``cex_memtest_release_after_exit``
   * - a mode change into or out of the memory test keeps the chain
     - the first grant after a mode change restarts its chain
     - ``cex_memtest_exit_restarts_chain``
   * - the engine ignores the writer
     - engine never runs beside a frame-store client
     - ``cex_memtest_waits_for_writer``
   * - the engine ignores the reader
     - engine never runs beside a frame-store client
     - ``cex_memtest_waits_for_reader``

.. list-table:: Counterexamples of the memory test model
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Sequence
   * - ``cex_memtest_waits_for_writer``
     - in continuous mode a frame start is accepted, the memory test mode is entered and a run started. No test transfer comes before ``wr_done`` of that frame, which is not published
   * - ``cex_memtest_waits_for_reader``
     - in clip replay slot 0 is granted, the mode is entered and a run started. No test transfer comes before ``rd_done``
   * - ``cex_memtest_waits_for_readback``
     - in idle mode with a clip kept a CLIP_READ is granted, the mode is entered and a run started. MEMTEST_STATUS shows waiting until ``rb_done``, and a later CLIP_READ of the clip is refused with status 6
   * - ``cex_memtest_marked_end_releases``
     - in continuous mode hold 1 is armed and its ring grant made, the mode is entered, and the marked read ends with ``rd_done``. Nothing is held, HOLD_STATUS shows lost, and a read-back of slot 20 to 23 is refused with status 9
   * - ``cex_memtest_marked_abort_not_armed``
     - as above, the mode is left to continuous before the marked read ends with ``rd_abort``. The next ring grants are not marked and nothing is held
   * - ``cex_memtest_release_after_exit``
     - as above, the mode is left to idle and the marked read then ends with ``rd_done``. The slot is released
   * - ``cex_memtest_idle_entry_empties_clip``
     - in idle mode with a clip kept the mode is entered and a run made. CLIP_READ of a clip slot is refused with status 6
   * - ``cex_memtest_armed_number_waits``
     - hold 1 is written in continuous mode, the mode is entered from clip replay with a clip grant on its way to the reader, a run is started and the number is armed in the memory test mode. The run starts once the reader has ended, and the number marks the first ring grant after you leave
   * - ``cex_memtest_exit_stops_run``
     - a run starts, and the mode is left to continuous. The run shows aborted before the first frame start of continuous mode is accepted
   * - ``cex_memtest_exit_restarts_chain``
     - in clip replay slot 0 is granted, the mode is entered and left to continuous. The first ring grant carries restart

Model run times
~~~~~~~~~~~~~~~

Each verifier of ``make model`` must end within five minutes. The verifier
searches on 15 threads and then proves the liveness properties that the search
left open in a final pass on one thread, so on a shared machine the final pass
and the search both grow with the load. In release 2.2 the frame-store design run
took 198 s with the models run alone and up to 290 s with the machine shared,
and a repeat of that model beside other builds (load average 19 to 27 on 15
cores) took 328 s, over the limit. The search explored 27,150,264 states and left
14.8 million liveness constraints for the final pass, which took more than half
of every run. Most of the states were copies that no rule tells apart: the number of the current
attempt (1 to 3) with every older attempt held against it, the replay count in
the modes that never read it, and the quiet copy of every state with and without
the ghost flag of the first grant. None of the rumur options that were tried
changed the run by more than the load does.

.. list-table:: Frame-store design run, one change after the other
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Model
     - States
     - Run
     - Search
     - Load average
   * - release 2.2
     - 27,150,264
     - 272 s, 328 s
     - 75 s, 151 s
     - 13 to 18, 19 to 27
   * - release 2.2 with ``--pack-state off``
     - 27,150,264
     - 266 s
     - 114 s
     - 9 to 22
   * - current attempt always numbered 1
     - 9,196,816
     - 111 s
     - 58 s
     - 19
   * - no ghost flag for "reader keeps delivering"
     - 8,152,560
     - 121 s
     - 79 s
     - 24 to 34
   * - replay count chosen with the entry into a clip mode
     - 3,288,908
     - 64 s
     - 35 s
     - 24 to 31
   * - the same with ``--set-capacity`` of 256 MB
     - 3,288,908
     - 63 s
     - 43 s
     - 25 to 27
   * - the same on 8 threads
     - 3,288,908
     - 38 s
     - 20 s
     - 20 to 25
   * - final, alone, twice
     - 3,288,908
     - 44 s, 44 s
     - 22 s, 25 s
     - 16 to 25
   * - final, in ``make model``, twice
     - 3,288,908
     - 52 s, 30 s
     - 33 s, 10 s
     - 26 to 29, 8 to 29

The final pass now starts with 1.7 million constraints open instead of 14.8
million. The second and third runs shared the machine with each other. Every planted bug of the release 2.2 model is still caught, on the
property it was caught by before. The verifiers keep rumur's defaults.

.. list-table:: Model runs of ``make model``, two runs
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - States
     - Seconds
   * - frame-store model, design
     - 3,288,908
     - 52, 30
   * - frame-store model, each planted bug
     - 40 to 151,184
     - 0 to 2
   * - hold model, design
     - 4,289,288
     - 88, 33
   * - hold model, planted bugs caught by an invariant or assertion
     - 10 to 812,166
     - 0 to 12
   * - hold model, planted bugs caught by liveness
     - 2,430,408 to 4,725,848
     - 31 to 83
   * - memory test model, design
     - 49,180
     - 0
   * - memory test model, each planted bug
     - 115 to 49,180
     - 0 to 1

The whole target took 8 min 38 s in the first run (load average 26 to 29 on 15
cores) and 5 min 19 s in the second (8 at the start, 29 at the end). The
memory test model of the first run was an earlier version with 74,148 states.
The hold model's two runs caught by "hold request served" explore every state
before they fail, so they take about as long as its design run.

Verification
------------

``make slot-test`` builds the testbench in Verilator and runs it, in about ten
seconds together. A reference of these rules, written separately in C++, runs
beside the RTL, and every output is compared in every cycle, the read-back
decision included. Independent checks of the properties above run on the ports at
the same time. The named tests cover normal operation of each mode, the findings
above, an abort at frame 7 of a recording, a video loss during recording with the
replay running, a mode change mid-frame on each side, each reset, a lowered replay
count and two protocol errors. Six random runs of 84,000 cycles each mix frame
starts, ends, aborts, mode changes, replay counts, pixel FIFO resets, SDRAM-domain
resets and read-back requests, with quiet windows in which the recording must
complete and the reader must receive frames. In every cycle the attempt in
STORE_STATUS must equal the one before or the next one, and after an SDRAM-domain
reset no decision or grant may name an attempt used before it until the number has
wrapped. A board reset must clear it (``attempt_survives_sdram_reset``). Before the
Verilator run, ``make slot-test`` also runs the manager for 600 cycles in Icarus,
with read-backs granted in clip record and continuous mode, and fails on any
unknown output after reset. It then repeats the run on a copy with one reset value
removed, which must fail.

The restart bit of every grant is checked twice. The reference derives it from
serial numbers of the ring stores and a count of write cuts, and the port checks
derive it again from the frames that the testbench itself stored, cut and read,
so the bit is also checked with the reference comparison turned off. Thirteen
named tests state the expected bit of every grant they make. They cover every
event in the table of Chain restart, including a recording restarted by an abort
in a frame and by a frame lost between frames, the normal cases without a restart
(consecutive replay slots and consecutive ring frames), a cut in the cycle of a
grant and a ring store in the cycle of the grant of the frame before it. The
random runs mark about one grant in five as restarted.

The port checks follow every read-back request from ``rb_req`` to its decision,
and every granted read-back to its ``rb_done`` or ``rb_abort``. They require:

* exactly one decision for each request, with a refusal status of 5 to 8, status
  7 only for a slot beyond the clip, and status 8 only for a range beyond the slot
  of a slot inside the clip,
* a grant only for a slot and range in the clip, while every clip slot holds a
  whole frame of the current attempt in order, with status 0 and that attempt,
* STORE_STATUS bit 7 set exactly while a read-back holds the clip,
* no clip slot given to the writer, and no new attempt, while a read-back holds
  the clip.

The random runs hold a granted read-back for 1 to 800 cycles and end it with
``rb_done``, or one time in ten with ``rb_abort``. Each run must reach a grant,
every refusal status and at least one entry into clip record that waits. They
granted 32 to 75 clip read-backs each and waited on 1 to 9 entries.

The reference also keeps the hold rules, and ``rd_hold``, HOLD_STATUS and the
decisions for slots 20 to 23 are compared in every cycle. Port checks that do not
use the reference require that a held slot and the out slot are never given to
the writer or the block reader, that every ring frame start that the phase takes
is accepted, that at most one slot is held and the out slot moves only to a newly
held slot, that a number is marked again only after the level has left it or
after an aborted marked read, that the number served changes only to the level
and survives an SDRAM-domain reset, that a release comes only with a new level and
waits for the read-back of the held slot, and that lost shows only after an
SDRAM-domain reset. Every seed runs twice on the same random stream, the second
time with the level kept at 0, and every grant must match one to one in cycle,
frame number, attempt and restart flag. Nineteen named ``hold_`` tests cover the
level changed in the cycle of a marked grant, in mid-read, in the cycle of
``rd_done`` and of an abort and written to 0 during the read, a release during a
read-back of the held slot, an SDRAM-domain reset while armed, in flight, held, in
mid read-back, beside a serve and with a number written during it, mode changes
with a frame held, the decisions for slots 20 to 23 with and without a clip, and
the board reset. Each counterexample of the hold model is a ``cex_hold_`` test.
The six random runs of 84,000 cycles made 8,575 grants, 489 of them marked, 290
holds, 264 releases, 211 held read-backs, 1,165 refusals with status 9 and 98
SDRAM-domain resets with a number armed, in flight or held.

=========================================  ================================================================
Test                                       Case
=========================================  ================================================================
``readback_no_clip``                       refused 6 in idle, continuous and replay with no clip, and refused 5 while recording, each ahead of slot and range beyond. Refused 6 after an unfinished clip is left
``readback_every_mode``                    granted in clip record once complete, in replay, in idle and in continuous mode, ended by ``rb_done`` and ``rb_abort``. Refused 5 in the next recording
``readback_refusal_order``                 refused 7 for slot 20, for slot field 0 with the flag and for slot 20 without it, 7 ahead of 8, then 8
``readback_beside_block_reader``           a read-back and the block reader on one slot, and the replay moving on while the read-back holds the clip
``cex_readback_granted_while_recording``   refused 5 with slot 0 written, with 19 slots written and with the last frame in progress, granted once complete
``cex_readback_record_entry_waits``        entry into clip record during a read-back. Frame starts are refused, the attempt is unchanged and steps in the cycle after ``rb_done``
``readback_record_entry_waits_abort``      the same, ended by ``rb_abort``
``readback_record_entry_status``           STORE_STATUS while the entry waits, and 5 for the request after the end
``readback_grant_beside_record_entry``     a grant in the cycle of the mode change holds the entry back
``readback_end_beside_record_entry``       an end in the cycle of the mode change holds the entry back a cycle. A frame start decided in the cycle of the step is refused and the next one accepted
``readback_refused_while_entry_waits``     requests raised 1 to 4 cycles after the end are refused 5
``readback_entry_withdrawn``               clip record left while the entry waits. No attempt starts, and the emptied clip is refused 6
``cex_readback_hold_across_mode_change``   the hold survives changes between idle, continuous and replay, and still holds back a later entry
``cex_readback_request_delays_recording``  a host that asks again in the cycle after each decision holds back neither an entered nor a restarted recording
``cex_readback_sdram_reset_drops_hold``    an SDRAM-domain reset during a read-back, and during an entry that waits
``readback_protocol_errors``               a request while a read-back is held, and an end without one
``readback_refusal_holds_nothing``         clip record starts at once after refusals
``readback_beside_continuous``             ring frames stored and read beside a read-back
=========================================  ================================================================

The top-level case ``clip_attempt_survives_resets`` records a 240 x 240 clip with
the replay running, resets the SDRAM domain in mid-recording, then the core domain
alone, then the SDRAM domain again once the clip is complete. After each
SDRAM-domain reset every record that the host receives must name an attempt above
every attempt in the records before the reset, and the core reset must leave the
attempt in STORE_STATUS unchanged.

The speed bridge testbench repeats a video loss between two recorded frames with
the real frame writer, and requires the clip to restart and never to be reported
complete with a gap. It also reads clips back through the real read-back reader
and checks every word (SDRAM controller and speed bridge, Verification).

``make slot-test-mutants`` builds 26 copies of the manager, each with one rule
broken, and requires the testbench to fail on each with the reference comparison
turned off. The fifth resets the attempt with ``rst``, as the design did before
the attempt was kept. The sixth keeps the chain across a continuous-mode skip and
the seventh across an aborted read. The eighth to twelfth break the read-back
rules. They grant during a recording, take a frame while an entry waits, keep a
hold through an SDRAM-domain reset, answer 8 ahead of 7, and drop a hold at a mode
change. The other fourteen break the hold rules, each as a planted bug of the hold
model or a finding of the design review does. A mutant counts as caught only by a
test that passes on the design.
