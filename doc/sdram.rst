SDRAM controller and speed bridge
=================================

The speed bridge (``bvm_speed_bridge``) runs on ``clk_sdram`` at 133.33 MHz. It
takes whole frames from the read port of the capture FIFO, stores them in frame
slots of the 512 Mbit x32 SDR SDRAM, and reads stored frames back into the write
port of the pixel FIFO at the rate the block takes them. The slot manager decides
which frames are kept and which slot is read next. For the clip read-back, the
bridge also reads a range of a recorded clip slot into the write port of the
read-back FIFO, which carries it to the USB bridge on ``clk_usb``. For board
bring-up, the bridge puts the SDRAM in self-refresh around every step of the
SDRAM pin clock, and in the memory test mode it tests the SDRAM array and its
pins. The bridge contains seven units.

=======================  ============================================================
Unit                     Job
=======================  ============================================================
``bvm_frame_writer``     checks each captured frame, asks the slot manager for a slot and writes the frame in 64-word bursts
``bvm_frame_reader``     asks the slot manager for a stored frame, reads it in bursts and sends it to the pixel FIFO with its tags
``bvm_readback_reader``  asks the slot manager for a clip slot, reads the requested range in bursts and writes it behind a header into the read-back FIFO
``bvm_slot_manager``     slot ownership, continuous and clip modes, read-back grants, the memory test mode's waits (Frame store protocol)
``bvm_memtest``          runs the memory test in the memory test mode and keeps its report
``bvm_sdram_arbiter``    chooses the next burst in the order refresh, writer, reader, read-back reader, memory test
``bvm_sdram_ctrl``       initialization, bank state, command timing, self-refresh, the mode register reload and the pin registers
=======================  ============================================================

Ports
-----

Every port is on ``clk_sdram``. The mode and format inputs are quasi-static and
come from the register bundle. The writer takes the format at each frame's
start and keeps it to the frame's end, and for every frame that it stores whole
it records the words per line, the lines and the bursts in a table of the slots.
The reader takes the format of the slot that it is granted, so a frame is read
in the format that it was written in, and a VIDEO_FORMAT write in mid-frame
applies from the next frame, as it does in capture.

======================  ======  =====  ==================================================
Port                    Dir     Width  Meaning
======================  ======  =====  ==================================================
clk                     in      1      ``clk_sdram``
rst                     in      1      SDRAM-domain reset, asynchronous assert
rst_board               in      1      board reset in ``clk_sdram``, for the slot manager's attempt number only
mode                    in      3      MODE[2:0]: 0 idle, 1 continuous, 2 clip record, 3 clip replay, 4 memory test
replay_count            in      8      MODE[15:8], 0 replays for ever
width                   in      16     active samples per line, a legal format
height                  in      16     active lines per frame
cap_valid, cap_ready    in,out  1      capture FIFO read port
cap_data                in      36     {tag, data}
cap_fifo_reset_req      in      1      level, the capture FIFO is being emptied by a reset
pix_valid, pix_ready    out,in  1      pixel FIFO write port
pix_data                out     36     {tag, data}
pix_fifo_reset_req      in      1      level, the pixel FIFO is being emptied by a reset
rb_request_valid        in      1      pulse, a CLIP_READ request from the request crossing
rb_request_data         in      55     the request fields, stable from ``rb_request_valid`` on
rb_fifo_open            in      1      the read-back FIFO's write side is open (``wr_open``)
rb_fifo_valid           out     1      read-back FIFO write port
rb_fifo_ready           in      1      read-back FIFO write port
rb_fifo_data            out     36     {kind, payload}
rb_fifo_level           in      11     the read-back FIFO's write-side level (``wr_level``)
frames_stored           out     32     FRAMES_STORED
frames_read             out     32     FRAMES_READ
store_status            out     32     STORE_STATUS, from the slot manager
init_done               out     1      DOMAIN_STATUS bit 3
mt_start                in      1      pulse, MEMTEST_CONTROL written with bit 8 set
mt_tests                in      4      MEMTEST_CONTROL[3:0]
mt_base                 in      24     MEMTEST_BASE[23:0]
mt_count                in      25     MEMTEST_COUNT[24:0]
mt_seed                 in      32     MEMTEST_SEED
mt_status               out     32     MEMTEST_STATUS
mt_errors               out     32     MEMTEST_ERRORS
mt_first_address        out     24     MEMTEST_FIRST_ADDRESS
mt_first_expected       out     32     MEMTEST_FIRST_EXPECTED
mt_first_read           out     32     MEMTEST_FIRST_READ
mt_dq_lanes             out     32     MEMTEST_DQ_LANES
mt_address_lanes        out     24     MEMTEST_ADDRESS_LANES
mt_dqm_lanes            out     4      MEMTEST_DQM_LANES
pin_step_req            in      1      level from the SDRAM phase stepper in ``clk_ref``, asynchronous
pin_step_ack            out     1      level, a ``clk_sdram`` register, the SDRAM is in self-refresh
sdr_cke .. sdr_dqm      out            SDRAM command, address and mask pins
sdr_dq_o, sdr_dq_oe     out     32     write data and a per-pin output enable
sdr_dq_i                in      32     read data from the pad
======================  ======  =====  ==================================================

``cap_ready`` is low in reset and in the first cycle after it, ``pix_valid`` is
low in reset, and ``rb_fifo_valid`` is low in reset and while ``rb_fifo_open`` is
low. The ``mt_`` inputs come from the register bundle and must stay stable from
``mt_start`` until the run ends. The bridge copies them at the start all the same.
``pin_step_req`` passes a two-flop synchronizer (``bvm_sync``) before the
controller sees it, and ``pin_step_ack`` is low in reset. Every SDRAM pin is
registered in its I/O cell through
``bvm_io_out_reg``, ``bvm_io_oe_reg`` and ``bvm_io_in_reg``. The output enable has
one register per DQ pin so that each lands in its own I/O cell.

Address and slot map
--------------------

The SDRAM holds 16M words of 32 bits in four banks of 8192 rows by 512 columns.
A word address splits as follows, so consecutive 512-word rows fall in
consecutive banks.

==============  ============  ==========================
Field           Bits          Range
==============  ============  ==========================
column          addr[8:0]     0 to 511
bank            addr[10:9]    0 to 3
row             addr[23:11]   0 to 8191
==============  ============  ==========================

Slot k starts at word k x 691,200, which is exactly 1350 rows of 512 words, so a
1080p frame fills its slot. In units of 64-word bursts slot k starts at
k x 10,800. Its first row is in bank 0 for even k and in bank 2 for odd k.

==========  ==========================  ==========================
Slots       Words                       Use
==========  ==========================  ==========================
0 to 19     0 to 13,823,999             clip
20 to 23    13,824,000 to 16,588,799    continuous-mode ring of three and the held or spare slot
none        16,588,800 onwards          not used (188,416 words)
==========  ==========================  ==========================

A smaller format uses the first W/3 x H words of its slot. When W/3 x H is not a
multiple of 64, the writer writes the last burst in full and the words past the
frame end hold stale buffer contents. The reader drops them.

Frame writer
------------

The writer keeps a two-word input stage and a burst buffer of four 64-word slots
in one block RAM. It checks a word in one cycle and stores it in the next, so it
takes at most one word in two cycles (66.7 Mword/s), above the 49.5 Mword/s of an
active line. It drops every word outside a frame and every word before the
SDRAM has finished its initialization. At a tag-1 word it pulses ``wr_start`` and
waits for ``wr_decision``. A refused frame is dropped up to its tag-3 word.
An accepted frame is checked word by word against the format: tag 1 on the first
word, tag 2 on the last word of each line of W/3 words, tag 3 on the last word of
line H-1, tag 0 elsewhere. A full burst slot, or the last partial one, is queued
as one burst request.

``wr_done`` is pulsed after the last burst of the frame has been handed to the
controller. ``wr_abort`` is pulsed instead, after the bursts already queued have
gone out, in these cases:

* a tag-8 word or any tag other than the expected one (the word is consumed),
* a tag-1 word inside the frame (the word starts the next frame),
* ``cap_fifo_reset_req`` while the frame is being written.

The writer also pulses ``wr_abort`` while it holds no slot, so that the slot
manager sees every break in the frame sequence. In clip record this restarts the
clip, and in continuous mode the next frame start is stored.

=======================================  ===================================================
Writer state                             Lost frame reported with ``wr_abort``
=======================================  ===================================================
idle                                     a tag-8 or reserved tag, or the rising edge of ``cap_fifo_reset_req``
skipping a refused frame                 a tag-8 or reserved tag, a tag-1 word, or ``cap_fifo_reset_req``
waiting for a refused decision           ``cap_fifo_reset_req`` seen while waiting, reported with the decision
draining a whole frame                   the rising edge of ``cap_fifo_reset_req``, reported after ``wr_done``
=======================================  ===================================================

A capture FIFO reset that cuts the frame being written is covered by that
frame's own ``wr_abort``, and is not reported again.

Frame reader
------------

While it is idle and ``pix_fifo_reset_req`` is low the reader holds ``rd_req``.
On ``rd_grant`` it sends the frame information word {attempt, restart, hold
number, slot, frame number} with tag 4, then requests the slot's bursts in order as its
four-slot burst buffer has room, and sends the frame's W/3 x H words with their
tags regenerated from the format, at most one word in three cycles (44 Mword/s,
against the block's 16.7 Mword/s). ``rd_done`` is pulsed when the tag-3 word has left and every
requested burst has returned. If ``pix_fifo_reset_req`` rises during a frame, the
reader empties its output queue at once, withdraws its burst request, waits for
bursts already granted, pulses ``rd_abort`` and starts again with the next grant,
which begins with a tag-4 word.

Read-back reader
----------------

The read-back reader answers one CLIP_READ request at a time. Each request
arrives from the request crossing as one pulse with these fields, which the USB
bridge has formed from the command at full width.

==========  ================  =====================================================
Bits        Field             Meaning
==========  ================  =====================================================
54:47       tag               the command's tag, returned in the header
46          ``slot_beyond``   the command's slot word is above 19
45          ``range_beyond``  offset + count is above 691,200, or a high word is not 0
44:40       slot              bits 4:0 of the slot word
39:20       offset            first word of the range within the slot
19:0        count             words in the range, 0 allowed
==========  ================  =====================================================

The reader writes two kinds of entry into the read-back FIFO. Kinds 2 to 15 are
never written.

======  ========  ==========================================================
Kind    Entry     Payload
======  ========  ==========================================================
0       data      one SDRAM word, in slot order
1       header    {tag[7:0], status[3:0], 4'h0, attempt[7:0], 3'b000, slot[4:0]}
======  ========  ==========================================================

An answer runs as follows:

#. While it is idle, the reader takes the request and raises ``rb_req`` with
   ``rb_slot``, ``rb_slot_beyond`` and ``rb_range_beyond``. ``rb_req`` falls in
   the cycle in which ``rb_decision`` arrives, so that the slot manager decides
   each request once, a refused one included.
#. It writes the header with the decision's status and attempt. The header waits
   for ``rb_fifo_ready``.
#. A refused request ends with its header, and the reader pulses neither
   ``rb_done`` nor ``rb_abort``. A granted request with a count of 0 pulses
   ``rb_done`` as soon as the header is in the FIFO.
#. A granted request reads the bursts that cover the range, starting at burst
   slot x 10,800 + offset / 64, and ceil((offset mod 64 + count) / 64) bursts in
   all. The reader drops the first offset mod 64 words and every word after the
   count, and writes each other word as a data entry in the cycle after it
   returns. The slot manager decides the request from its own registers
   (Frame store protocol), and the reader forms the addresses while it waits.
#. ``rb_done`` is pulsed in the cycle after the FIFO has taken the last word.

The words of the last burst that lie past the range still return after
``rb_done``. The reader takes a new request meanwhile, but starts the bursts of
the next answer only after they have returned, so that every returned word
belongs to the answer it is counted in. These reads of a slot that the manager
has already released are harmless, because the controller runs transfers in the
order it takes them and a later write to that slot follows them.

Data words are never held back, because the controller delivers one word per
cycle. The reader therefore asks for a burst only when the FIFO has room for it.
It registers ``rb_fifo_level`` and asks for another burst only while that level
plus the words of its granted bursts that have not returned is at most 952. At
most 1,016 words are then in the FIFO or on their way. The level can lag behind
the words written by up to two words, and the FIFO keeps one word of its 1,024
in reserve, so a data word always finds ``rb_fifo_ready`` high. The level
over-states the FIFO's contents, because its read pointer is synchronized and
then decoded into a register a cycle later, which only delays the next burst.
Taking the level from that register keeps the Gray decode out of the path into
the reader's level register. The reader can run up to 952 words ahead of the USB
bridge, which is 19 us at the FT600's 50 Mword/s and covers every bus denial of
the higher clients (Arbitration and the capture FIFO).

A reset exchange of the read-back FIFO (``rb_fifo_open`` low) cuts the answer.
The reader stops asking for bursts, writes nothing more and drops any header that
has not been taken. A granted request then waits for its bursts already granted,
one cycle first for a grant still on its way, and pulses ``rb_abort``. The wait
is at most two transfers. A refused request cut before its header has been taken
ends without a pulse. A cut is final even if ``rb_fifo_open`` rises again before
the reader has finished. A data word that the FIFO refuses while
``rb_fifo_open`` is high can only come as an exchange begins, and is taken as a
cut too.

The host may send CLIP_READ again as soon as the FIFO's exchange has ended, and
that can be before the last granted burst of the cut read-back has returned. The
reader therefore keeps one request that arrives while it waits for those bursts,
and serves it after ``rb_abort``. A second cut drops the kept request, because the
bridge has been reset again and sends its request anew.

The reader sets its sticky ``protocol_error`` flag when any other request arrives
while it is not idle, which drops that request, and when ``rb_decision`` arrives
while it is not asking. The flag is read by the testbenches and is cleared only
by the SDRAM-domain reset.

Burst scheme
------------

A transfer is 64 words within one row, sent as eight BL=8 READ or WRITE commands
one every eighth cycle, so the data bus runs without gaps. BL=8 with sequential
order, CAS latency 3 and burst writes are set in the mode register (0x033).
Fixed BL=8 commands were chosen over a full-page burst because no burst terminate
has to be timed against the CAS latency, and the seven free command slots between
column commands carry the precharge and activate of the next transfer.

Rows stay open after a transfer. A transfer to an open row starts at once, and a
transfer to another row of the same bank first precharges that bank. While a
transfer runs, the controller looks at the next request from the arbiter and, when
it is for another bank, precharges and activates that bank in the free slots.
Because consecutive rows of a frame sit in consecutive banks, the activate for the
next row is hidden behind the current burst. The arbiter can replace its waiting
request in any cycle, so a look-ahead PRE or ACT goes to the bank and row for
which its issue condition was computed, one cycle before the command, and never
to the request that has replaced it.

A read-back transfer is a read transfer with its own request kind (3). The
controller marks the words of its READ commands and delivers them with
``rdata_readback`` instead of ``rdata_valid``, so that each reader sees only its
own words. Both flags follow the same read data timing.

The controller keeps a count-down timer per bank for activate, column command and
precharge, and global timers for activate to activate and for the data bus. The
issue conditions are computed from the timers in two register stages, so they
see a command three cycles after it was issued. For this reason no command other
than a scheduled column command is issued in the two cycles after a command or
after a new transfer is taken. Each timer is loaded with its spacing less three.

==========================  ======  ===========================================
Spacing                     Cycles  Rule
==========================  ======  ===========================================
ACT to READ or WRITE        3       tRCD
PRE to ACT or REF           3       tRP
ACT to PRE                  6       tRAS
ACT to ACT, same bank       9       tRC
ACT to ACT, other bank      3       tRRD, and the two-cycle pause
REF to ACT or REF           10      tRFC
MRS to any command          3       tMRD, and the two-cycle pause
WRITE to PRE                10      7 data cycles after the command, then tWR
READ to PRE                 8       no read data is cut
column command to column    8       one BL=8 burst on the bus
READ to WRITE               12      read data and a turnaround cycle clear the bus
==========================  ======  ===========================================

Initialization and refresh
--------------------------

After reset the controller keeps CKE low for 300 cycles (2.25 us), then raises
CKE, keeps DQM high and issues only NOP for 26,667 cycles (200 us). It then
issues PRE all, two REF and the mode register set, with the spacings above, and
raises ``init_done``. The same sequence runs
after every SDRAM-domain reset. A reset stops the refresh, so the contents of the
SDRAM are lost. This is consistent with the slot manager, which invalidates every
slot on the same reset.

The arbiter raises a refresh request every 900 cycles (6.75 us), so 8192
refreshes take 55.3 ms of the allowed 64 ms. A refresh request waits at most for
the transfer that the controller has just taken. In the worst case that transfer
first precharges a bank 10 cycles after a write and ends 72 cycles after it was
taken, and PRE all and REF follow 13 cycles later, so REF is issued at most 85
cycles after the request. The longest interval between two REF commands is
therefore 985 cycles (7.39 us), within the 7.8125 us of 8192 refreshes per 64 ms.

Pin clock steps
---------------

You can move the phase of ``clk_sdram_pin`` at run time with PHASE_SDRAM
(Interface, Bring-up registers) to find the read capture window on the board.
A step of the PLL output can shorten or stretch one cycle of the SDRAM clock,
which the SDRAM must never see while it runs a command. The SDRAM phase stepper
therefore asks the controller for self-refresh around every step with a
four-phase handshake, and the SDRAM keeps its own array refreshed while the clock
moves. A step changes nothing that the array holds, so the frame store and a
memory test run keep their data across it.

#. The stepper raises ``pin_step_req``. The controller takes no new transfer,
   lets the current one finish and issues PRE all once every bank's precharge
   spacing has passed.
#. After tRP it issues SELF REFRESH, a REF with CKE taken low at the same edge,
   and keeps CKE low.
#. It raises ``pin_step_ack`` 10 cycles after the SELF REFRESH command has
   reached the pins, so the part has been in self-refresh for longer than its
   minimum time of tRAS by the time the stepper can step. The stepper steps the
   PLL while ``pin_step_ack`` is high.
#. The stepper lowers ``pin_step_req``. The controller keeps CKE low for 16 more
   cycles so that the new clock has settled, raises CKE and issues NOP for at
   least tXSR.
#. It issues PRE all and then the mode register set with the mode word 0x033
   (Mode register reload), and lowers ``pin_step_ack`` once the mode register set
   has reached the pins and tMRD has passed. Transfers resume from then on.

The request is taken through the bridge's synchronizer in two cycles and
registered once more in the controller. Counted in ``clk_sdram`` cycles from the
first edge at which the synchronizer sees the new level, the pins and
``pin_step_ack`` move as follows. The entry waits for the transfer that the
controller has taken, which in idle and in the memory test mode between runs can
still be a refresh. The refresh column is the longest case of those, a refresh
taken just before the request with rows open, so that PRE all, REF and tRFC come
first. The last column is the longest burst of Initialization and refresh, whose
PRE all comes 80 cycles after the burst was taken, and is derived, not measured.

======================================  ===========  ==================  ===============
Event                                   No transfer  A refresh taken     Longest burst
======================================  ===========  ==================  ===============
PRE all at the pins                     9            16                  about 87
SELF REFRESH at the pins, CKE low       12           23                  about 90
``pin_step_ack`` high                   22           33                  about 100
======================================  ===========  ==================  ===============

The entry therefore takes at most about 100 cycles (0.75 us), and at most 33
cycles (0.25 us) while the frame store and the memory test engine move nothing.
The exit takes a fixed time from the fall of ``pin_step_req``.

======================================  =====
Event                                   Cycle
======================================  =====
CKE high at the pins                    24
PRE all at the pins                     36
mode register set at the pins           39
``pin_step_ack`` low                    42
======================================  =====

CKE is high for 12 cycles (90 ns) of NOP before PRE all, against the 75 ns of
tXSR. No REF is needed in self-refresh, and the part counts the self-refresh
entry as a refresh. The arbiter's refresh count runs on, so a refresh that falls
due during the entry or the step waits and is the first transfer after the exit.
The time from the last REF to SELF REFRESH is at most one refresh period plus
the worst entry, about 1,000 cycles (7.5 us), and the first REF after the exit
follows the reload within a few cycles. Both stay within the 7.8125 us of 8192
refreshes per 64 ms.

An SDRAM-domain reset can come while the part is in self-refresh. The pin
registers then drive CKE low and CS# high (deselect) for as long as the reset
lasts, so the part stays in self-refresh. CKE stays low for 300 cycles (2.25 us)
after the end of the reset, because a PHASESTEP pulse that the reset cut can
still move ``clk_sdram_pin`` up to 280 ns after the acknowledge fell, and the
clock must have settled before CKE rises (Clock and reset plan, SDRAM pin clock
steps). CKE then rises with NOP on the bus, which is a legal self-refresh exit,
and the initialization waits 26,667 cycles before its PRE all, far beyond tXSR. The full initialization of
Initialization and refresh then runs as after power-up. ``pin_step_ack`` is low
in reset and during the initialization, and a request that is high when
``init_done`` rises is answered then.

Mode register reload
--------------------

With ``clk_sdram_pin`` outside the command window, the SDRAM can sample RAS# from
one command and CAS# and WE# from the next, and take a PRE and a WRITE as a mode
register set with a mixed address. A wrong CAS latency or burst length would then
stay until the next initialization and make every later step fail. The
controller therefore loads the mode register again at three points:

* at the end of every self-refresh exit, as above,
* at the start of every memory test run, before the engine's first transfer,
* when you leave the memory test mode, before any later transfer of the frame
  writer, reader or read-back reader.

A reload is asked for with a one-cycle pulse. The controller takes no new
transfer from then on, lets the current one finish, issues PRE all, issues the
mode register set after tRP and answers with a pulse once the command has been
chosen. The spacings of the timers cover tMRD before the next command. A request
that arrives while a reload or a self-refresh exit is running is served by that
sequence only if the request came before its mode register set, and by a second
sequence otherwise, so the mode register is always loaded after the request.

Arbitration and the capture FIFO
--------------------------------

The arbiter holds one request in a register. Refresh goes first, then the writer,
because the capture FIFO must never overflow, then the reader, then the
read-back reader, then the memory test engine. A waiting request is replaced when
a higher one arrives, and a waiting read, read-back or memory test request is
withdrawn when its unit drops it. Grants reach the units one cycle after the
controller takes the request. The engine moves data only in the memory test mode,
after every other client has ended, so in practice it shares the bus with refresh
alone, and only a refresh replaces its waiting request. Its transfers are ordinary reads and writes that carry an engine flag
through the controller, so its read data and its write data requests reach the
engine and never the frame writer or reader.

The longest time the writer waits, from its request to its first WRITE command,
is built from one transfer that has just been taken and one refresh. The longest
transfer that can be taken ahead of a waiting writer is a read or read-back
transfer to a bank whose open row was just written:

====================================================  ==========
Step                                                  Cycle
====================================================  ==========
writer request, a read-back transfer taken            0
read-back transfer precharges after an earlier write  10
ACT, first READ                                       13, 16
last READ, refresh taken                              72
PRE all (READ to PRE), REF                            80, 83
writer request taken                                  84
ACT after tRFC, first WRITE                           93, 96
====================================================  ==========

A read-back transfer has exactly the timing of a read transfer. Once the writer's
request is in the register, only a refresh can replace it, so neither reader can
take a second transfer ahead of it. The wait therefore stays one transfer plus one
refresh.

The worst bus denial is 96 cycles (0.72 us). At the active-line rate of
49.5 Mword/s, 36 words arrive in that time. The writer requests a burst only when
64 words are in its buffer, so up to 63 words of a partial burst wait as well, and
at most 99 words are captured but not yet written. The writer's four-slot burst
buffer holds them all, so the capture FIFO fills only if the writer is denied for
longer than about 3 us, and its 1024 words cover a denial of 20 us.

Read data capture
-----------------

``sdr_clk`` is driven by an ODDRX1F from ``clk_sdram_pin``, which lags
``clk_sdram`` by the phase set in the clock plan. The command, address and write
data leave from I/O cell registers on ``clk_sdram``, and the SDRAM samples each
command on the ``sdr_clk`` edge that follows it by that lag. Read data is taken
by the I/O cell input registers on ``clk_sdram`` at the fourth edge (CAS latency
plus one) after the edge that loads the READ into the output register, and the
controller registers it once more before the reader sees it. The parameter
``CAPTURE_EDGE`` (default 4) moves the capture by whole cycles if a board needs
it.

The margins below use these figures. The I/O cell figures are from the Trellis
timing database for speed grade 8 (typical column). The board and SDRAM figures
are assumed.

=============================================  ============
Figure                                         Value
=============================================  ============
output register, clock to pad driver           1.018 ns
ODDRX1F, clock to pad driver                   0.741 ns
LVCMOS33 output buffer                         2.006 ns
LVCMOS33 input buffer                          0.945 ns
input register setup, hold                     0.317 ns, 0.258 ns
board trace, each way (assumed)                0.5 ns
clock tree and pin skew allowance (assumed)    0.5 ns
SDRAM tAC, tOH (assumed)                       5.4 ns, 2.7 ns
SDRAM tIS, tIH (assumed)                       1.5 ns, 0.8 ns
=============================================  ============

With a lag of phi nanoseconds, the command reaches the SDRAM 0.28 ns later than
the clock edge would without the lag, and word 0 of a read is valid at the input
register from 25.1 ns + phi to 29.9 ns + phi after the edge that loaded the READ.

==========================  ===============  ===========  ===========
Margin                      Formula          phi 3.125    phi 3.75
==========================  ===============  ===========  ===========
command setup at SDRAM      phi - 2.28       0.85 ns      1.47 ns
command hold at SDRAM       6.48 - phi       3.36 ns      2.73 ns
read setup at capture       4.09 - phi       0.96 ns      0.34 ns
read hold at capture        phi - 0.86       2.26 ns      2.89 ns
==========================  ===============  ===========  ===========

Every margin is positive for a lag between 2.3 ns and 4.1 ns. A lag of 20 phase
steps (3.125 ns) balances the two setup margins. The clock plan's 24 steps
(3.75 ns, 180 degrees) also closes, with 0.34 ns of read setup. These margins are
computed, not measured. The testbench checks only the cycle alignment, with zero
delays.

SDRAM timing figures
--------------------

The controller and the SDRAM model use these figures. They are assumed typical
figures for a 133 MHz, CAS latency 3 part, and must be checked against the data
sheet of the part that is fitted.

==========  ==============  ===============================================
Figure      Value           Rule
==========  ==============  ===============================================
tCK         7.5 ns          clock period
CL          3 tCK           READ to first data
tRCD        20 ns           ACT to READ or WRITE, same bank
tRP         20 ns           PRE to ACT or REF
tRAS        45 ns, 100 us   ACT to PRE, minimum and maximum
tRC         67.5 ns         ACT to ACT, same bank
tRRD        15 ns           ACT to ACT, other bank
tWR         15 ns           last write data to PRE
tRFC        70 ns           REF to ACT or REF
tMRD        2 tCK           MRS to next command
tREFI       7.8125 us       8192 REF per 64 ms
power-up    100 us          stable clock and CKE before PRE all
tXSR        75 ns           CKE high at a self-refresh exit to the first command other than NOP
tSR         45 ns (tRAS)    shortest time in self-refresh
==========  ==============  ===============================================

Bandwidth
---------

The data bus carries one word per cycle, 133.33 Mword/s or 533 MB/s. A 1080p
frame is 691,200 words.

==============================================  =======  ==========
Flow                                            Mword/s  Bus cycles
==============================================  =======  ==========
continuous, every third frame written           13.8     10.4%
clip record, every frame written                41.5     31.1%
reader at the block's full rate (50 Mpixel/s)   16.7     12.5%
reader at 41.5 Mpixel/s (every third frame)     13.8     10.4%
continuous, writes and full-rate reads          30.5     22.9%
clip record with replay at full rate            58.1     43.6%
==============================================  =======  ==========

The overheads come on top. Refresh costs 13 of every 900 cycles (1.4%). Each
change from reads to writes costs 4 cycles, and a transfer to another row of the
bank that was just written costs up to 16 cycles before its first command. Even if
every burst paid both, the bus would carry 64 words in 84 cycles, 76% of its peak,
well above the 43.6% that clip record with replay needs.

A read-back runs beside the replay or beside continuous mode. It is refused while
a clip is being recorded, and clip record writes nothing once its clip is
complete, so it never meets the writes of clip record. The FT600 moves 200 MB/s,
two of its words for each SDRAM word and five more for each chunk of 512 SDRAM
words, so a read-back reaches at most 49.8 Mword/s. The table takes 50 Mword/s.

==============================================  =======  ==========  ===========
Flow                                            Mword/s  Bus cycles  Of 372 MB/s
==============================================  =======  ==========  ===========
read-back at the FT600's 200 MB/s               50.0     37.5%       53.8%
replay at full rate with a read-back            66.7     50.0%       71.7%
continuous, full-rate reads and a read-back     80.5     60.4%       86.5%
==============================================  =======  ==========  ===========

The last column counts the flows in MB/s against 372 MB/s, 70% of the bus, as the
architecture's read-back budget does. Its 72% beside the replay agrees. Its 86%
beside continuous mode is the same load, 322.0 MB/s, taken against 373 MB/s
(86.2%). Against 372 MB/s it is 86.5%. Both loads are below the 76% that the bus carries when every burst pays
both overheads, so a read-back at the full FT600 rate need not slow the replay or
continuous mode. If the bus were short, only the read-back would slow, because it
has the lowest priority. The interleaved read-back makes row changes more
frequent than a frame alone, which the 84-cycle bound above already covers.

A read-back of a held frame (Frame store protocol, Held frames) is the same load
as a clip read-back beside continuous mode, because the held slot is read by the
read-back reader alone and the ring goes on as before. Averaged over frames,
continuous mode moves 55 MB/s of capture and 55 MB/s to the block, and with the
read-back at 200 MB/s that is 310 MB/s, 83.3% of 372 MB/s. While the block reads a
frame at its full rate the load is the 86.5% of the table. A held 1080p frame of
691,200 words takes 13.9 ms at the FT600's full rate. The capture writer keeps its
bound, because the read-back has the lowest priority: a writer request waits at
most for one transfer already taken and one refresh, 85 cycles
(Arbitration and the capture FIFO). The speed bridge testbench measures
the longest wait with a held-frame read-back running beside continuous mode
(Verification).

Memory test
-----------

In the memory test mode (Frame store protocol, Memory test mode) the memory test
engine (``bvm_memtest``) tests the SDRAM array, its data lines, its address lines
and its byte masks with patterns that name a faulty line. You select the tests in
MEMTEST_CONTROL, set the range of the pseudo-random test in MEMTEST_BASE and
MEMTEST_COUNT, and start a run by writing MEMTEST_CONTROL with bit 8 set
(Interface, Bring-up registers). The engine is the arbiter's lowest client, and
refresh goes on at its normal rate throughout.

The engine uses its own word address, {bank[1:0], row[12:0], column[8:0]}, so
that a range of the pseudo-random test covers whole rows of one bank before it
moves to the next bank. It converts each burst to the controller's order of
Address and slot map. Every transfer is a 64-word burst, and a single word is
written by masking the other 63 with DQM. The engine runs each test as a series
of phases, each a set of bursts that are all writes or all reads, and starts a
phase when every word of the phase before has been written or has returned.

A run goes as follows:

#. The start is taken only while the bridge is in the memory test mode, and
   MEMTEST_STATUS shows running from the cycle after it. The mode and the start
   reach ``clk_sdram`` by separate crossings, so write the start once
   MEMTEST_STATUS shows waiting or ready. A start that arrives before the mode,
   or while a run is under way, is ignored.
#. If the base plus the count is above 2**24, the run ends at once with done,
   range error and no pass, and moves nothing on the bus.
#. The run waits until the memory test mode is ready, which is after the frame
   store has ended its transfers (Frame store protocol, Memory test mode).
#. The controller precharges every bank and loads the mode register (Mode
   register reload).
#. The selected tests run in the order of the table below.
#. Done is set, and pass when no word failed.

If you leave the memory test mode during a run, including while it waits, the
run stops at once and shows aborted, and neither done nor pass is set. Bursts
that the arbiter or the controller has already taken still complete, and a write
among them is masked whole. The report registers are cleared at every start.

Tests
~~~~~

=====  ===============  ===========================================================================
Code   Test             Patterns
=====  ===============  ===========================================================================
1      DQ walks         in each bank, the first 64 words of row 0: word w < 32 holds 1 << w, word w >= 32 holds NOT (1 << (w - 32)). One burst per bank is written, then read back
2      address walk     25 walk addresses, 0 and 2**n for n = 0 to 23. The background 0x55555555 is written alone at each. Then for each walk address W in that order: 0xAAAAAAAA is written at W, every walk address is read back, and the background is written at W again
3      DQM byte lanes   in each bank, words 64 to 127 of row 0, in two rounds. Round 0 writes the background 0x00000000, then 0xFFFFFFFF with DQM = w[3:0] for word w, so the sixteen words of a group mask every combination of byte lanes, and reads back. Round 1 does the same with 0xFFFFFFFF and 0x00000000
4      random           the 64-word blocks that cover [MEMTEST_BASE, MEMTEST_BASE + MEMTEST_COUNT) are written with a pseudo-random sequence, then read back
5      complement       the same blocks written with the complement of the same sequence, then read back
=====  ===============  ===========================================================================

MEMTEST_CONTROL bit 3 selects codes 4 and 5 together, and a count of 0 skips
both. The sequence is that of a 32-bit Galois LFSR with the polynomial x^32 +
x^22 + x^2 + x + 1, which steps as L' = (L >> 1) XOR (0x80200003 if bit 0 of L
is 1). It starts from MEMTEST_SEED at the first word of the first block of each
pass, with 0 taken as 1, and steps once for every word of every block. Word
address a of the range therefore expects L(a - (MEMTEST_BASE AND NOT 63)) in
pass 4 and its complement in pass 5. The words of the first and the last block
outside the range are masked on write and are not checked on read.

A read word of a test is checked only where the test wrote it, which is every
word except in the address walk (only the walk address of the burst) and the
random passes (only the range).

Report
~~~~~~

=========================  ====================================================================
Register                   Content after a run
=========================  ====================================================================
MEMTEST_ERRORS             words that failed a check, saturating at 2**32 - 1
MEMTEST_FIRST_ADDRESS      the engine's word address of the first failing word
MEMTEST_FIRST_EXPECTED     the data that word should have held
MEMTEST_FIRST_READ         the data read from it
MEMTEST_STATUS [11:8]      the code of the test of the first failing word, or while running the test that runs
MEMTEST_STATUS [15:12]     runs started since the SDRAM-domain reset, modulo 16, stepped when a start is taken, a run that ends at once with a range error included
MEMTEST_DQ_LANES           OR over every failing word of expected XOR read
MEMTEST_ADDRESS_LANES      in the address walk, for every failing word that read back as the other pattern of the walk, the walk address read XOR the walk address written, or the written address when the two are equal
MEMTEST_DQM_LANES          in the DQM test, the byte lanes in which any failing word differs
=========================  ====================================================================

A faulty line is named as follows.

=============================================  ==============================================================
Fault                                          Shown as
=============================================  ==============================================================
DQ line n stuck at 0 or at 1                   the DQ walks fail, MEMTEST_DQ_LANES bit n
DQ lines n and m shorted                       the DQ walks fail, MEMTEST_DQ_LANES bits n and m
row address line An stuck or shorted           MEMTEST_ADDRESS_LANES bit 9 + n, beside bit n for n = 3 to 8
column address line An, n = 3 to 8             MEMTEST_ADDRESS_LANES bit n, beside bit 9 + n
bank address line BAn                          MEMTEST_ADDRESS_LANES bit 22 + n
DQM line of byte lane k that masks nothing     MEMTEST_DQM_LANES bit k, with the DQ walks passing on lines 8k to 8k + 7
DQM line of byte lane k that masks always      MEMTEST_DQM_LANES bit k, and the DQ walks fail on all of lines 8k to 8k + 7, because a masked read leaves the byte undriven
=============================================  ==============================================================

Every column command of the controller drives A0 to A2 low, because bursts start
on a multiple of 8 words. A0 to A2 therefore carry only row bits, and a fault on
one of them is named by bit 9, 10 or 11 alone. Column bits 0 to 2 of the walk
reach the SDRAM's burst counter and not the pins. The address walk names only
words that read back as the other pattern, so a DQ fault, which changes a few
bits, names no address line. Two address lines shorted together show both bits,
and a bank line stuck or shorted can show other bits beside its own, because the
collapsed bank opens a row under another bank's access. A DQ fault also fails the
DQM test in its byte lane, and the engine sets that lane's bit too. The host
tool therefore names a DQM lane alone only when the DQ walks pass on its byte,
and reports a byte whose eight DQ lanes and DQM lane all fail as a DQM line that
masks always or all eight DQ lines (User guide, Memory test). A single weak cell fails only the random passes, and
MEMTEST_FIRST_ADDRESS gives its address.

Rates
~~~~~

Within a row the engine moves one word per cycle, 133 Mword/s. Consecutive blocks
of a range lie in the same bank, so every eighth burst changes the row of the
same bank. That costs 8 cycles after writes (WRITE to PRE 10 cycles, PRE to ACT
3, ACT to WRITE 3, against 8 between back-to-back bursts) and 6 after reads, and
each refresh costs about 19 cycles every 900. A random pass therefore takes about
1.03 cycles a word, and the four passes over the whole array of 16,777,216 words
take

  4 x 16,777,216 x 1.03 = 69.3 M cycles, or 520 ms at 133.33 MHz.

The other tests are short. Their bursts are few and each waits for the phase
before it, so the address walk takes about 70 cycles a burst.

==============================================  ==========  ========
Run                                             Cycles      Time
==============================================  ==========  ========
DQ walks                                        555         4.2 us
address walk                                    48,754      0.37 ms
DQM byte lanes                                  1,656       12 us
random and complement over 65,536 words         270,633     2.0 ms
every test, random range the whole array        69,314,701  520 ms
==============================================  ==========  ========

The last row is the speed bridge testbench's ``--full-array`` case, 1.032 cycles
a word against the 1.03 derived. The other rows were counted from the start
pulse to done in a simulation of the bridge alone, with reads that return no
data, which changes no timing. These figures are of the design in this document
and must be taken again if the controller's timing changes.

Resets
------

=================================  ========================================================
Event                              Outcome
=================================  ========================================================
SDRAM-domain reset                 the controller initializes the SDRAM again, every slot is invalid, the writer waits for the next tag-1 word after ``init_done``, the reader for the next grant, and the read-back reader drops its request. A memory test run in progress ends, and MEMTEST_STATUS and the report registers are cleared. In self-refresh the part stays there until the initialization raises CKE (Pin clock steps)
``pix_fifo_reset_req``             the reader drops its frame with ``rd_abort`` and starts again at the next frame
``cap_fifo_reset_req``             the writer drops its frame with ``wr_abort`` and waits for the next tag-1 word
``rb_fifo_open`` low               the read-back reader cuts its answer, waits for its granted bursts and pulses ``rb_abort`` if the request was granted
=================================  ========================================================

Verification
------------

``make sdram-test`` lints the bridge, runs the SDRAM model's own checks and the
bridge testbench (``tb/unit/sdram``), and runs the testbench once more on each of
three planted-fault builds, each of which must fail:

* a controller with two planted faults,
* a frame writer that reports no frame lost while it holds no slot,
* a read-back reader that sends the words ahead of the offset in its first burst
  and asks for bursts beyond the FIFO's room.

The testbench connects the bridge and the slot manager to the C++ SDRAM model in
``tb/bfm/sdram.h``. The model checks every figure in the table above, the
initialization sequence, access to a closed row, the CAS latency in the mode
register and bus contention. The testbench checks:

* every word and tag of several 240 x 240 frames with random gaps and random pixel
  back-pressure, in continuous mode,
* that only the frames the slot manager takes are delivered (every third, counted
  again from every aborted frame, whether it was stored or refused), that every
  stored frame is delivered and the aborted frames are not. The refused frames
  are cut by a tag-8 word, by a reserved tag and by the next tag-1 word,
* FRAMES_STORED and FRAMES_READ, and at least 128 refreshes in every 1 ms window,
* the restart bit of every frame information word, against the testbench's own
  rule: a frame continues the chain only if it is the next stored frame after
  the one delivered before it, with no frame aborted or lost between them and
  no reset or flush in between (in the clip modes, the next slot of the same
  attempt). Bits 22:21 must be 0,
* a pixel FIFO reset, a capture FIFO reset and an SDRAM-domain reset in
  mid-frame, after which frames resume from a frame start, and no frame stored
  before an SDRAM-domain reset is delivered after it,
* a board reset in mid-traffic while recording with the replay running, after
  which the next recording is attempt 1 and only its frames are delivered. A
  record mode that arrives one cycle before the board reset ends must start
  attempt 1 in the first cycle after the release,
* that no port is open in reset and that words offered in the first cycle after
  reset, and during the initialization that follows, are dropped,
* zero SDRAM timing violations,
* a video loss in clip record between two recorded frames, after which the clip
  must restart with a new attempt, must never be reported complete with a gap in
  its frames, and must replay its 20 consecutive frames in slot order,
* clip record at the full 1080p line rate with the reader at the block's rate,
  reporting bus occupancy, the capture FIFO peak and the longest writer wait.

For the clip read-back the testbench stands in for the request crossing and the
read-back FIFO. It sends each request as one cycle of ``rb_request_valid`` while
``rb_fifo_open`` is high. Its FIFO holds 1,024 entries. It registers
``rb_fifo_ready`` from the level before the cycle's write, keeping one entry in
reserve, and reports ``rb_fifo_level`` with the host's pops seen four cycles late.
The host pops 0.375 entries a cycle, the FT600's rate. Every clip slot is filled
by backdoor with words that encode {slot, address}, and the recorded frames encode
{frame id, address}, so every word read back is checked against its slot and
offset. Each answer must begin with a header that carries the request's tag. It
must then hold exactly the requested count of data words when granted and none
when refused. A granted answer must end with one ``rb_done`` at the slot manager,
and a refused one with no end pulse. The cases are:

* refusals 6 with no clip and 5 while recording, each ahead of slot and range
  beyond, 7 for slot words 20, 32 and 0xFFFF, 7 ahead of 8, and 8 for one word
  beyond the slot, the largest offset and count and the upper bits of offset or
  count,
* offsets 0, 1, 63, 100, 511 and 691,199, offset + count = 691,200, counts 0 and 1
  (a count of 0 also at offset 691,200), a range across the frame end, and a
  whole slot,
* a read-back of the slot that the block reader is replaying, both checked word
  by word,
* one word corrupted on the block reader's reads only, which the block reader must
  see and the read-back must not,
* a host that stops until the FIFO fills, after which no word may be lost and none
  may have been offered to a full FIFO,
* ``rb_fifo_open`` low in mid answer and before the header, which must end a
  granted request with ``rb_abort`` and a refused one with no pulse, and write no
  further entry,
* a request sent as soon as a short exchange has ended, while the cut read-back
  still waits for its bursts, which must be served after ``rb_abort`` with no
  protocol error,
* a request while the reader streams an answer, which must be dropped and set
  ``protocol_error``,
* an entry into clip record during a read-back, with no frame accepted and no
  attempt started until the read-back ends,
* an SDRAM-domain reset after one and after two read-backs, each followed by a
  new clip read back slot by slot with its own tags and attempt, and a reset in
  mid read-back.

The testbench drives the board reset of the slot manager as ``bvm_fpga`` does.
``make sdram-test`` runs it a third time, with the clip and read-back cases and
every flop starting at a random value, so that no check depends on Verilator's
zero start.

The clip record case runs four 1080p frame periods (8,888,888 cycles) with the
reader draining one word in eight cycles, the block's rate. The read-back case
records a 240 x 240 clip. It then runs the same four periods in continuous mode
at the 1080p line rate, with the block reader at its rate and whole-slot
read-backs one after the other at the FT600's rate. Its window holds two stored
frames and one block read, so its occupancy is close to the table's continuous
row rather than equal to it. They gave these figures, against the derived ones
above.

=======================================  ===========  ==================  ============================
Figure                                   Clip record  Read-back beside    Derived
                                                      continuous mode
=======================================  ===========  ==================  ============================
data bus occupancy                       40.6%        61.0%               43.6% and 60.4%
capture FIFO peak                        1 word       1 word              0 while the writer keeps up
captured but not yet written, peak       99 words     not measured        99 words
longest wait for a writer grant          77 cycles    83 cycles           85 cycles
longest interval between REF commands    7.32 us      7.32 us             7.39 us
read-back rate                                        200.0 MB/s          200 MB/s (FT600)
=======================================  ===========  ==================  ============================

``make sdram-test`` also runs the held frames (``--hold``). The testbench writes
the hold level into the bundle as the host does and derives every hold's outcome,
the mark of every frame information word and the whole of HOLD_STATUS from the
levels it delivered and the grants and read ends at the manager's ports. It holds
three frames in a row and reads each back whole through the real read-back
reader, releases a frame during its read-back, resets the SDRAM domain while a
number is armed, in flight, held and in mid read-back, and moves through clip
record, clip replay and back with a frame held. The same stimulus run without and
with holds gave the same 31 frames with the same restart flags. With a held 1080p
frame read back at the FT600's rate beside continuous mode at the 1080p line rate,
the longest writer wait was 78 cycles (85 derived), the bus occupancy 55.9% and
the read-back rate 200.0 MB/s. ``make sdram-negative-hold`` builds ten copies
with one hold rule broken and requires each run to fail.

The testbench also has cases for the memory test and the pin clock steps:
``--memtest`` runs every test on a clean array and then on the SDRAM model with
one planted fault at a time on every DQ, address and DQM line, ``--memtest-entry``
enters the memory test mode while the frame store is busy, and ``--pin-steps``
steps the pin clock in self-refresh. ``make sdram-test`` runs them, and
``make sdram-test-full-array`` runs every test over the whole array outside it.

The analog margins of the read capture and the figures of the real part are not
checked by simulation. The read-back cases stand in for the request crossing and
the FIFO, with a fixed exchange of 8 cycles after an SDRAM-domain reset. The real
``bvm_async_fifo`` and ``bvm_request_crossing`` are in the loop of the USB unit
testbench and the top-level testbench.

Full-size clip run
------------------

``make top-test-clip`` runs the top-level case ``clip_full_hd`` outside CI. It
uses the full-size testbench of ``make top-test-full``, from the same build
folder and with the same parameters. The receiver sends 1920 x 1080 frames at
60 Hz, the block is built with all five scales, and the host writes clip record
with a replay count of 2 in row 100 of a frame. The 20 frames that follow are
recorded, the first pass replays them while the recording runs, and the second
pass replays the stored clip. The case fails unless:

* every record matches the model,
* the clip is complete in the attempt that entering clip record started, and
  slots 0 to 19 hold the 20 source frames that follow the MODE write,
* 40 clip frames reach the block whole, slots 0 to 19 twice in order, with
  VIDEO_ABORTS unchanged,
* the SDRAM model reports no timing violation,
* the replay reaches the block at 20 frames/s or more, first pixel to first
  pixel.

The SDRAM model counts two kinds of busy edge. A data edge carries a word on
DQ. A busy edge carries a data word or a command, or falls inside the tRCD of an
activate, the tRP of a precharge, the tRFC of a refresh or the tMRD of a mode
register set. The case prints each figure on a line that begins with
``figure``, for two windows: ``record_with_replay`` runs from the first replayed
pixel at the block to the end of the recording, and ``replay_only`` from there
to the end of the second pass.

=====================================  ==========================================================
Line                                   Figure
=====================================  ==========================================================
``sdram_data_occupancy``               data edges over all ``clk_sdram`` edges of the window
``sdram_busy_occupancy``               busy edges over all edges
``sdram_data_rate``                    the data edges in MB/s, and as a share of 372 MB/s
``sdram_words``, ``sdram_commands``    words written and read, activates, precharges and refreshes
``spec_clip_budget``                   221 MB/s, which is 59.4% of 372 MB/s and 41.4% of the bus
``replay_core_cycles_per_frame``       core cycles from the first pixel of a clip frame to the next
``replay_frames_per_s``                50 MHz over the mean of those cycles
=====================================  ==========================================================

The specification's budget (Bandwidth) counts the reads at every third frame,
55 MB/s. In clip record with replay the reader runs at the block's full rate,
about 66 MB/s, so the data edges are expected near 43.6% of the bus rather than
41.4%. The run and its figures are recorded in the clip-mode full-size run
record.
