Host protocol
=============

The host reaches the FPGA through an FT600 in 245 synchronous FIFO mode. The FT600
supplies the 100 MHz clock from which the USB PLL makes ``clk_usb``, and moves
16-bit words in both directions. The USB
bridge (``bvm_usb_bridge``) runs on ``clk_usb``. It decodes the host's commands,
passes register accesses to ``clk_core`` through a four-phase handshake and an APB3
master (``bvm_apb_master``), streams result records out of the result FIFO, and
streams clip read-back words out of the read-back FIFO from ``clk_sdram``.
Commands are served one at a time and in the order they arrive, so responses come
back in command order.

The bridge is built in two parts that meet only at two 16-word FIFOs. The pin
engine (``bvm_usb_pins``) sits beside the FT600 pins and only moves words between
the pins and the FIFOs under TXE# and RXF#. The command sequencer in
``bvm_usb_bridge`` reads commands from the receive FIFO and writes responses into
the transmit FIFO. Every flag that one part reads from the other (words waiting,
room left) is registered, so no combinational path runs between the two.

This document describes version 2 of the protocol. The FPGA register
``PROTOCOL_VERSION`` (0x803C) reads 2. Version 1, the protocol of release 2.2, has
no such register, and a read of 0x803C there is answered with status 1. Version 2
adds a check word to every command and to every register response, answers a
resent register command from a copy, and keeps every record in the result FIFO
until you acknowledge it, so that a cut link loses no record.

Commands and responses
----------------------

A command starts with ``c0 = {op[3:0], 4'h0, tag[7:0]}`` and ends with a check
word k. Every response starts with ``r0 = {op[3:0], status[3:0], tag[7:0]}``, which
repeats the command's op and tag. The bridge ignores bits 11:8 of c0 when it
decodes the op, but compares them with the copy (Command copy). A 32-bit value
travels as two words, low half first. On the USB the low byte of each word is
assumed to come first, which is how the FT600 is taken to order the two bytes of a
16-bit bus word.

==  ================  =======================================  =====  ====================================================  ================
op  Command           Words                                    Words  Response                                              Response words
==  ================  =======================================  =====  ====================================================  ================
1   REG_READ          c0, address, k                           3      r0, data[15:0], data[31:16], k                        4
2   REG_WRITE         c0, address, data[15:0], data[31:16], k  5      r0, k                                                 2
3   RESULT_READ       c0, max_words, ack_seq, ack_flags, k     5      r0, e, zero or more result frames, end word 0x5AA5    3 to max_words
4   REG_READ_REPEAT   c0, address, n, k                        4      r0, n pairs data[15:0], data[31:16], k                2 + 2n
5   CLIP_READ         c0, a0 to a4 (Clip read-back), k         7      granted: r0, n chunks, end word 0x5AA5. Refused: r0,  granted: 2 + 5n + 2 count,
                                                                      k                                                     refused: 2
==  ================  =======================================  =====  ====================================================  ================

The command's k is the CRC-16 of all its earlier words, c0 first. The k of a
register response, of a refused CLIP_READ and of a status 3 or 10 answer is the
CRC-16 of all its earlier words, r0 first. The CRC is the one of result frames
(Result frames). RESULT_READ responses and granted CLIP_READ answers have no k of
their own, because their frames and chunks carry one each. For example, a
REG_READ of ``FPGA_ID`` with tag 0x01 is 0x1001, 0x8000, 0xB3CF, and its response is
0x1001, 0x4D46, 0x4256, 0x174F.

The length of every response except RESULT_READ follows from the command alone,
and for CLIP_READ from the command and its status. A REG_READ that fails still
carries its two data words, as zeros.

======  ======================  ========================================================================================
Status  Meaning                 What was done
======  ======================  ========================================================================================
0       ok                      the access was made
1       slave error             PSLVERR on the register bus. A refused write changed nothing. A block access during the warning before a core reset was not made (Resets)
2       core domain in reset    the access was not attempted (see Resets below for one exception)
3       unknown op              nothing. Answered with r0 and k, then words are dropped until RXF# is high (Command check)
4       SDRAM domain in reset   CLIP_READ only. No read-back was made, or the one made was cut before its header arrived
5       recording               CLIP_READ only. Clip record is in force and the clip of the current attempt is not complete
6       no valid clip           CLIP_READ only. No complete clip is stored
7       slot beyond the clip    CLIP_READ only. The slot word is above 23
8       range beyond the slot   CLIP_READ only. Offset plus count is above 691,200, or a reserved bit is set
9       slot not held           CLIP_READ only. The slot is one of 20 to 23 and holds no held frame
10      check failed            nothing. The command's k did not match. Answered with r0 and k, then words are dropped as for status 3
11      not acknowledged        RESULT_READ only. ack_valid was 1 but the acknowledgement named neither a record sent and not yet freed nor the last record freed, so nothing was freed. Records follow as usual
======  ======================  ========================================================================================

REG_READ_REPEAT reads one address n times, which is how you read a data port such
as the contrast table (``CONTRAST_DATA`` increments its address on each access) or
the trace buffer. Because r0 goes out before the later reads are made, r0 carries
the status of the first read. If the first read fails, no further reads are made and
the n pairs are sent as zeros. If a later read fails (only a core reset can cause
that after a good first read), that pair and all following pairs are zeros. Read
``DOMAIN_STATUS`` afterwards when a burst may have met a core reset. With n = 0 the
response is r0 and k, and no read is made.

Command check
~~~~~~~~~~~~~

The bridge decodes the op from c0, takes as many words as that op has, check word
included, and only then acts. It runs the CRC over every word as it takes it, k
included, and the check passes when the result is 0, which holds exactly when k
equals the CRC of the earlier words. A command whose check fails is answered with
status 10 in an r0 that carries the op and tag of the word taken as c0, and
nothing is executed. The copy is left alone, and a RESULT_READ neither frees nor
rewinds anything. An unknown op (0 or 6 to 15) is answered with status 3 as soon as
c0 has been taken, because its length is unknown.

After a status 3 or 10 answer the bridge drops received words until it has seen
RXF# high, which means that the FT600 holds no word, and takes the next word after
that as c0. This is the drop that follows a link reset (USB link loss). A command
whose words were lost, repeated or misread on the link is therefore never read
from its middle, and its words cannot merge with the next command. Treat status 10
as a lost response: run the resync and send the command again.

Command copy
~~~~~~~~~~~~

The bridge keeps a copy of the last REG_READ or REG_WRITE that passed its check and
was executed, whatever its status (0, 1 or 2). The copy holds the command's c0 and
argument words, the status and the read data, and a valid bit. It takes the words
when the register request is raised and the outcome when the handshake ends, so a
link reset between the two still leaves a whole copy (Register access path). Only the board
reset clears the valid bit. A link reset, an expired wait (Bounded waits) and a
core reset leave the copy as it is.

A REG_READ or REG_WRITE that passes its check, and whose c0 and argument words all
equal those of the valid copy, is answered with the copy's response, its status
included, and is not executed. The copy stays as it is. So when you lose the response of a REG_WRITE,
send the same words again, tag included: the write is made exactly once, a write
to ``SOFT_RESET``, ``CONTRAST_DATA``, ``HOLD_REQUEST`` or ``TRACE_CONTROL``
included, and the response that you get is the one that you lost. RESULT_READ,
REG_READ_REPEAT, CLIP_READ, unknown ops and commands that fail their check never
use and never change the copy. REG_READ_REPEAT is never answered from the copy,
because its response is too long to keep, so set up again any read pointer that it
advances (``CONTRAST_ADDR`` and so on) before you send one again.

Because the copy matches on the tag as well, a new command must carry a new tag.
Step the tag by one (mod 256) for every command, and start each host process at a
random tag, so that the first command of a new process is not taken for the
resend of the last command of the one before it.

Opening the link
~~~~~~~~~~~~~~~~

A new host process opens the link with a REG_READ_REPEAT of ``PROTOCOL_VERSION``
with n = 1, which the copy never answers, and refuses a device whose version is not
2. A device of version 1 answers it with status 1 and no valid check
word, and takes the command's k as a further command, so send it nothing else. The next
command is a REG_READ of ``FPGA_ID``. It may be answered from the copy of an older
process when its tag happens to match, which is harmless because the register is
constant, and it leaves a copy of a constant read for the resends that follow.

Result frames
-------------

RESULT_READ sends whole records only. Each record travels as a result frame:

.. code-block:: text

   0xA55A, sequence[15:0], w0[15:0], w0[31:16], w1[15:0], ... , w(L-1)[31:16], check

A record of L words takes 3 + 2L words. The record formats are in the
Specification, Result records, and L is the length field of the header ``w0``. In
record format version 2 a frame record is 16 words long, so it travels as 35
words. The bridge passes records of any version unchanged. It holds the frame word
and the header of the next record before it commits to a frame, so it knows L in
advance.

The check word is the CRC-16 of the frame's other words, 0xA55A first, with the
polynomial 0x1021 and the register preset to 0xFFFF. Each 16-bit word is taken
whole, most significant bit first: XOR it into the register, then shift the
register left 16 times, XORing in 0x1021 whenever the bit shifted out is 1. A
frame whose check word differs is not a record that you can use (see USB link
loss). Treat it as cut, and drop the rest of that response.

The word after r0 is ``e = {8'h00, board_epoch[7:0]}``. The bridge steps its board
epoch by one at the end of every board reset and keeps it in a register that only
configuration initializes, so a new epoch tells you that the board was reset.

``max_words`` counts every word of the response, r0, e and the end word included.
A record is sent only if its frame and the end word still fit, and the response is
never shorter than r0, e and the end word, so a ``max_words`` below 3 acts as 3.
The largest record is a scale-0 map record of 514 words (1,031 words framed), so
pass at least 1,034 when you want every record to be able to pass, and at least
4,096 when you poll (Acknowledgement delay). A record that does not fit stays in the
FIFO for the next RESULT_READ.

You must parse the frames by their lengths. A data half equal to 0x5AA5 or 0xA55A
is common, and only its position tells it apart from the end word or a frame mark.

The sequence number counts records as they enter the result FIFO and wraps at
65,536. Only the board reset clears it. A gap means that the FIFO discarded a
record that a core reset cut short. A record that the block dropped because the
FIFO was full never entered the FIFO, so it leaves no gap. Such a record is counted
in ``DROPPED_RECORDS`` and flagged in its frame record.

Acknowledged result stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

The result FIFO keeps every record until you acknowledge it. It holds 8,192 words
(``bvm_record_fifo`` with ``DEPTH_LOG2`` = 13, two banks of 4,096 x 34 bits in 16
EBR), and each record takes one word more than its length, for its frame word. It
has three pointers. The write pointer is in ``clk_core``. The read pointer and the
acknowledged pointer are in ``clk_usb``, and only the acknowledged pointer crosses
to ``clk_core``, in Gray code, for the room check, so a record is overwritten only
after it has been freed. The bridge moves the read pointer back to the
acknowledged pointer at the start of every RESULT_READ, so every RESULT_READ sends
from the oldest record not yet freed, and a record that was sent but not
acknowledged is sent again.

A RESULT_READ acknowledges with its second and third argument words:

==============  =========  ==================================================================
Word            Bits       Field
==============  =========  ==================================================================
``ack_seq``     15:0       sequence number of the last record that you received whole
``ack_flags``   15:8       epoch of the e word of the last response that you parsed
``ack_flags``   7:1        0
``ack_flags``   0          ack_valid: 1 when ack_seq names a record, 0 while you have none
==============  =========  ==================================================================

The bridge keeps the state below in registers that only the board reset clears,
except the epoch, which configuration alone initializes.

================  ======================================================================================
Register          Holds
================  ======================================================================================
``board_epoch``   8 bits, stepped by one at the end of every board reset, sent in every e word
``sent_any``      a record has been sent since the board reset
``sent_last``     sequence of the furthest record whose whole frame, check word included, went to the
                  transmit buffer since the board reset
``freed_last``    sequence of the last record freed, 0xFFFF after the board reset
================  ======================================================================================

The acknowledgement is honoured when ack_valid is 1, the epoch of ``ack_flags``
equals ``board_epoch``, ``sent_any`` is 1, and d = (ack_seq - ``freed_last``) mod
65,536 satisfies 1 <= d <= (``sent_last`` - ``freed_last``) mod 65,536. Every record
up to and including ack_seq is then freed, which moves the acknowledged pointer
past it, and ``freed_last`` follows the last record freed. Otherwise nothing is
freed, and r0 carries status 11 when ack_valid is 1. The records follow in either
case. The rule means that an acknowledgement frees only records that the bridge
has sent since the board reset and not yet freed. A number that you hold from
before a board reset carries the old epoch, so it can never free the records that
follow the reset before you have received them. An acknowledgement of the record
that the last RESULT_READ already freed (d = 0), which every poll that finds no new
record sends again, frees nothing and gets status 0.

The bridge drives the read side of the FIFO with the ports below, beside the
``fifo_valid``, ``fifo_ready``, ``fifo_data``, ``fifo_sor`` and ``fifo_eor`` of
release 2.2. They connect to ``rd_rewind`` and ``rd_free`` of ``bvm_record_fifo``.

===============  ====  =====  ==================================================================================
Port             Dir   Width  Meaning
===============  ====  =====  ==================================================================================
``fifo_rewind``  out   1      one-cycle pulse at the start of every RESULT_READ. The read pointer returns to the
                              acknowledged pointer, and the word on the FIFO's output is dropped, not taken
``fifo_free``    out   1      one-cycle pulse in the cycle after the last word of a freed record was taken. The
                              acknowledged pointer moves past every word taken before that cycle
===============  ====  =====  ==================================================================================

The acknowledged pointer then steps one word a cycle towards its new end, so that
its Gray code never changes by more than one bit on its way to ``clk_core``, as the
published pointer does in the other direction.

The bridge frees at the start of the response, after r0 and e. It reads the FIFO
from the acknowledged pointer, passes over each record whose sequence number is
not beyond ack_seq at one FIFO word a cycle, moves the acknowledged pointer to the
end of that record, and then sends from the first record beyond ack_seq. A link
reset or an expired wait during the walk leaves the records not yet passed in the
FIFO, and ``freed_last`` names the last record passed, so the next acknowledgement
frees the rest. ``sent_last`` keeps the furthest record sent, so a RESULT_READ that
sends fewer records than the one before never narrows the records that can be
acknowledged.

Keep the following on the host side:

* ``last_seq``, the sequence number of the last record received whole, or none.
* For every record received whole, d = (seq - ``last_seq``) mod 65,536. A record
  with d = 0 or d >= 32,768 is a copy of one that you hold, and you drop it. A
  record with d > 1 follows a gap of d - 1 records. Then set ``last_seq`` to seq.
* Acknowledge ``last_seq`` in every RESULT_READ, with ack_valid 0 while it is none,
  and the epoch of the e word of the last response that you parsed.
* When e shows a new epoch, the board was reset. Set ``last_seq`` to none before you
  take the records of that response, take them as new, and count a board reset.

Acknowledgement delay
~~~~~~~~~~~~~~~~~~~~~

The block writes a frame's records in one burst at the end of the frame, within its
barrier (Block, Barrier length), which lasts 20,961 core cycles (0.42 ms) at 1920 x
1080. There the burst is the five map records and the frame record, 2,586 words,
which take 2,592 FIFO words with their frame words. The block drops a record that
finds less room than its length plus six words. The FIFO holds three bursts (7,776
words) with that margin but not four, so the records of frame n must be freed
before the records of frame n + 3 start, which is about 3T after they ended, where
T is the frame period. Freeing a burst takes 2,592 ``clk_usb`` cycles for the
acknowledged pointer to step over it and a few more for the synchronizer, about
26 us. The delay D from a record's end to its acknowledgement must therefore stay
below D_max = 3T - 0.42 ms - 0.03 ms.

=============  ================================================  =========
Mode           Frame period T                                    D_max
=============  ================================================  =========
continuous     50.0 ms (every third frame at 60 Hz)              149.5 ms
clip replay    41.5 ms at the least (2,073,600 pixels, 50 MHz)   124.0 ms
=============  ================================================  =========

A RESULT_READ acknowledges only records that an earlier RESULT_READ carried. When
your RESULT_READs start at most P apart and each one can carry every waiting
record, a record that ends just after one starts waits up to P for the next, which
sends it, and up to P more for the one that acknowledges it, so D <= 2P. A 1080p
burst is 5,190 words framed, so with ``max_words`` = 4,096 it takes two
RESULT_READs, and D <= 3P.

=================================  ============================  ==================  ==================
max_words                          RESULT_READs a record waits   P, clip replay      P, continuous
=================================  ============================  ==================  ==================
4,096 to 5,192                     3                             below 41.3 ms       below 49.8 ms
5,193 or more                      2                             below 62.0 ms       below 74.7 ms
=================================  ============================  ==================  ==================

Poll with RESULT_READ at least once every 20 ms (the POLL interval) and with
``max_words`` at least 4,096, also while you read a held frame or a clip back in
requests of at most 65,536 words. Then D <= 60 ms, and 64 ms of the clip replay
budget remain for one lost RESULT_READ response. A lost response delays the
acknowledgement of its records by one more poll (20 ms), by the resync, which takes
about two time-outs (one to see the loss, one of silence), and, when an expired
wait cut it, by the wait bound (10.49 ms). With a time-out of 15 ms this comes to
60.5 ms, so ``DROPPED_RECORDS`` stays at 0 as long as no record meets more than one
lost response.

Clip read-back
--------------

CLIP_READ reads words of a recorded clip slot, or of a held frame, back from the
SDRAM. You name the slot (0 to 19 for the clip, 20 to 23 for a held frame, as in
Frame store protocol, Held frames), a word offset in it and a word count, and you get the SDRAM words
``[offset, offset + count)`` of that slot in order, each as two bus words, low
half first. A slot holds one frame of 691,200 words, so a CLIP_READ with offset 0
and count 691,200 reads a whole frame.

The command is seven words:

====  ============================================================
Word  Field
====  ============================================================
c0    ``{4'd5, 4'h0, tag[7:0]}``
a0    slot, the whole 16-bit word
a1    offset[15:0]
a2    bits 3:0 offset[19:16], bits 15:4 must be 0
a3    count[15:0]
a4    bits 3:0 count[19:16], bits 15:4 must be 0
k     CRC-16 of c0 to a4 (Command check)
====  ============================================================

The bridge checks k and then the request at full width before it sends it on. The
slot is beyond range when a0 is above 23, whatever its upper bits hold, and only
a0[4:0] is sent. The range is beyond the slot when a2[15:4] or a4[15:4] is not 0,
or when offset + count, summed at 21 bits, is above 691,200. The slot manager in
``clk_sdram`` decides the status. A slot of 20 to 23 is granted when it is held
and refused with status 9 otherwise, ahead of the clip statuses. For the other
slots it checks for statuses 5, 6, 7 and 8 in that order and answers with the
first that applies, so a request that is both beyond range and made during a
recording gets status 5.

Granted answer
~~~~~~~~~~~~~~

A granted answer is r0 with status 0, n = ceil(count / 512) chunks, and the end
word. Chunk i covers slot words ``offset + 512 i`` up to ``offset + 512 i + L``,
where L = min(512, count - 512 i):

.. code-block:: text

   0xC33C                                       chunk mark
   {attempt[7:0], 3'b000, slot[4:0]}
   chunk_offset[15:0]                           offset + 512 i
   {2'b00, L[9:0], chunk_offset[19:16]}         L is 1 to 512
   w0[15:0], w0[31:16], ... , w(L-1)[31:16]     the L SDRAM words
   check

The check word is the CRC-16 of the chunk's words from the mark to the last data
word, computed as for result frames (Result frames). The attempt is the recording
attempt that wrote the clip, as the slot manager reports it in the header of the
answer. A count of 0 that is granted is answered with r0 and the end word only.
A granted answer takes 2 + 5n + 2 count words, so a whole slot takes 1,389,152.

As for result frames, you parse the chunks by their lengths, because any data
half can equal 0xC33C or 0x5AA5. Check each chunk against what you asked for: the
mark, the attempt you expect, the slot, the offset of the chunk and its length
must all match, and the check word must pass.

Refused answer
~~~~~~~~~~~~~~

A refused answer is r0 with status 4 to 8 and one check word, the CRC-16 of r0
alone with the register preset to 0xFFFF. It is always two words. For example, a
refusal with status 7 and tag 0x38 is 0x5738 followed by 0x3D7C.

Path through the bridge
~~~~~~~~~~~~~~~~~~~~~~~

The request crosses to ``clk_sdram`` through ``bvm_request_crossing``, and the
answer comes back through the read-back FIFO, a ``bvm_async_fifo`` of 1,024
entries of 36 bits. The bridge connects to both with the ports below.

==========================  ====  =====  ===================================================================
Port                        Dir   Width  Meaning
==========================  ====  =====  ===================================================================
``rb_fifo_valid``           in    1      the read-back FIFO offers an entry
``rb_fifo_ready``           out   1      the bridge takes the entry offered
``rb_fifo_data``            in    36     ``{kind[3:0], payload[31:0]}``, kind 1 a header, kind 0 a data word
``rb_fifo_open``            in    1      ``rd_open`` of the FIFO, neither side in its reset exchange
``rb_fifo_other_in_reset``  in    1      ``rd_other_in_reset`` of the FIFO, the write side is in reset
``rb_send``                 out   1      one-cycle pulse, send ``rb_send_data``
``rb_send_data``            out   55     request fields, held until the next command's arguments arrive
``rb_cut``                  out   1      one-cycle pulse after a wait of an open CLIP_READ expired, ORed into the resets of the FIFO's read side and the crossing's source
==========================  ====  =====  ===================================================================

The request fields are, from bit 54 down:

======  ================  ===========================================
Bits    Field             Value
======  ================  ===========================================
54:47   tag               c0[7:0]
46      slot_beyond       a0 > 23
45      range_beyond      as above
44:40   slot              a0[4:0]
39:20   offset            {a2[3:0], a1}
19:0    count             {a4[3:0], a3}
======  ================  ===========================================

The sequencer takes the five argument words and k, checks k, then spends two
cycles forming ``slot_beyond`` and ``range_beyond`` in registers, so that no adder
drives an enable. It then looks at ``rb_fifo_open`` and ``rb_fifo_other_in_reset``. If the
FIFO is not open, it answers status 4 at once and sends nothing. Otherwise it
raises ``rb_send`` for one cycle and waits for the header entry
``{tag, status, 4'h0, attempt, 3'b000, slot}`` whose tag is the command's. The
header's status decides the answer. While it waits, and whenever no CLIP_READ is
open, the bridge takes every FIFO entry and drops it, so that a header or data
left over from an earlier request can never answer a later command.

Once a granted header has arrived, the bridge takes one FIFO entry for every two
words that it sends. It takes each entry into ``body_low`` and ``body_high``
before pushing it, as it does for result records, so the FIFO's block RAM output
never reaches the transmit buffer in the same cycle. The first entry of a chunk
is taken with the chunk's last head word and each later one with the high half
of the entry before it, and the next chunk's head is queued with the check word.
The answer therefore moves one word in every ``clk_usb`` cycle, chunk heads and
check words included, whenever the FIFO holds an entry and TXE# is low. It waits
only when the FIFO is empty, which happens when the SDRAM side supplies fewer
than 50 million entries a second, or while TXE# is high.

Cuts
~~~~

A CLIP_READ answer is never padded to its length. How it ends depends on what
cuts it:

========================================  ============================================================================
Cut                                       Answer
========================================  ============================================================================
none                                      whole, with the end word
SDRAM-domain reset before the header      r0 with status 4 and its check word, then the next command is read
SDRAM-domain reset after the header       stops, with no end word, then the next command is read
USB link reset                            stops where it stands, and the bridge is reset (USB link loss)
expired wait of the bridge                stops where it stands, as for the link reset (Bounded waits)
board reset                               stops where it stands, as for the link reset
========================================  ============================================================================

An SDRAM-domain reset reaches the bridge as ``rb_fifo_other_in_reset``, which is
high for a few cycles during the FIFO's reset exchange. The exchange also empties
the FIFO, so the bridge keeps a flag that the answer was cut. After the header it
stops at the next point where it would take a word from the FIFO. The words that
it already holds still go out: r0 and, for a refusal, its check word, the high
half of an entry already taken, a chunk's check word once all its data words
have gone, and the head of at most one more chunk, because the next chunk is
decided one cycle after the flag. A chunk cut short either fails its check word
against the words of the next response or leaves you waiting for its last
words, so only the chunks that pass are kept. After an SDRAM-domain reset the clip
is no longer valid, and a new CLIP_READ is refused with status 6 until a clip has
been recorded again.

A link reset or a board reset also resets the read side of the FIFO and the
source side of the request crossing, and so does ``rb_cut`` after an expired wait, so the SDRAM side ends the read-back, and
both ends of the crossing are cleared before either takes a request again. Until
that exchange has ended, ``rb_fifo_open`` is low and a CLIP_READ is answered with
status 4.

After any cut, keep the chunks that passed and run the resync of USB link loss.
A cut by an SDRAM-domain reset leaves the link up, so the probe is answered at
once. Then send CLIP_READ again, with a new tag, from the first offset that you
lack.


Register access path
--------------------

The bridge raises ``reg_req`` with the address, write data and write flag held in
registers, and holds them until it has seen ``reg_ack``. The APB master in
``clk_core`` synchronizes ``reg_req`` through ``bvm_sync``, takes the held values,
runs one APB3 transfer, and raises ``reg_ack`` with the read data and PSLVERR held
until ``reg_req`` falls. ``reg_ack`` returns through ``bvm_sync``, and a new request
starts only after ``reg_ack`` has been seen low. The held buses cross without a
synchronizer, which is safe because they are stable for at least two ``clk_core``
cycles before they are sampled. The testbench asserts that they never change while
``reg_req`` is high.

Only the board reset clears ``reg_req`` and the synchronizer of ``reg_ack``. A
link reset or an expired wait that cuts a REG_READ or REG_WRITE after its request
was raised leaves the handshake to run to its end, and the outcome goes into the
copy, which took the command's words when the request rose (Command copy). The
access is therefore made exactly once, and the resend is answered from the copy.
A resend that arrives while that access is still open waits for its end, and any
other register command waits with its own request until the handshake has closed.

The APB decoder (``bvm_apb_decoder``) splits the 16-bit address space as follows.

===============  ====================================  ========================================
Address          Target                                Notes
===============  ====================================  ========================================
0x0000-0x0FFF    block register port (``bvm_block``)   the block answers PSLVERR while in reset
0x8000-0x80FF    FPGA registers (``bvm_fpga_regs``)    board reset only
0x8100-0x81FF    trace buffer APB port                 passed on unchanged
0x8200-0x8FFF    FPGA registers (``bvm_fpga_regs``)    bring-up registers at 0x8200-0x8220 and 0x8240-0x826C (Interface, Bring-up registers), PSLVERR elsewhere
any other        none                                  PSLVERR at once
===============  ====================================  ========================================

An address with bit 1 or bit 0 set is refused with PSLVERR wherever it points. The
FPGA registers answer without wait states. While their own reset is asserted they
answer every access with PSLVERR and change nothing.

In protocol version 1 a REG_READ of an FPGA register took 47 ``clk_usb`` cycles in
the unit testbench, from the command being offered to the last response word, with
the FT600 never stalling. Registering the flags between the pin engine and the
command sequencer added four cycles, and counting each command word only once it is
confirmed (USB link loss) adds 9 to 20 cycles to each. Version 2 adds the check
word to the command and to the response, and one cycle for the check. The bus
turnaround, which waits for two beats of the FT600 clock after each change of OE#
(FT600 interface), adds 10 to 17 cycles each way. The unit case ``block_window``
measured 79 cycles for a version 2 REG_READ of an FPGA register with that
turnaround.


Ordering and limits
-------------------

=======================================================  =========================================================================
Case                                                     Outcome
=======================================================  =========================================================================
two commands                                             served one at a time, and answered, in the order sent
register write and the frame-start commit                each write is one APB transfer, and the block decides. A write to a shadowed register before the COMMIT write takes effect with that commit. A write while the commit is pending returns status 1 and changes nothing
access while the core domain is in reset                 status 2 at once, nothing attempted, and the bridge never waits for the reset to end
block access during the warning before a core reset      status 1, or 2 if the bridge sees the reset first, and not made, for example a read queued behind the ``SOFT_RESET`` write of bit 2 (see Resets)
core reset that begins while an access is in flight      status 2 at once, but the access may already have been made (see Resets)
command whose check word fails                           status 10 with r0 and k, nothing done, the copy and the result FIFO untouched, then words dropped until RXF# is high
unknown op                                               status 3 with r0 and k after c0 alone, then words dropped until RXF# is high
REG_READ or REG_WRITE equal to the copy                  answered from the copy with its status, not executed, the copy kept
REG_READ or REG_WRITE that differs from the copy         executed, and it becomes the copy, whatever its status
the same REG_WRITE words with a new tag                  executed again, because c0 differs from the copy's
link reset while a REG_WRITE waits for ``reg_ack``       the access runs to its end and its outcome goes into the copy. The resend is answered from the copy, after the access has ended
REG_READ_REPEAT, RESULT_READ, CLIP_READ                  never answered from the copy and never change it
result FIFO full                                         the block drops whole records and counts them, with no sequence gap
RESULT_READ with no whole record in the FIFO             r0, e and the end word at once, without waiting for a record
RESULT_READ with a record still being written            the record is not visible yet, so the case above applies
core reset while a record is being written               the FIFO discards the partial record, which keeps its sequence number, so you see a gap of one
RESULT_READ whose response is cut                        whatever cuts it (a link reset, an expired wait or a check word that fails at the host), every record that it carried and that you do not acknowledge is sent again by the next RESULT_READ, and you drop the copies that you hold
board reset during a RESULT_READ                         the response stops. The records restart at sequence 0 under a new epoch
two RESULT_READs with the same acknowledgement           the first frees, the second frees nothing with status 0. Both send from the oldest record not freed
acknowledgement from before a board reset                status 11, nothing freed, the records from sequence 0 follow under the new epoch
acknowledgement of a record not yet sent                 status 11, nothing freed
FT600 clock stop of 1 or 2 cycles that is not caught     in a RESULT_READ, a frame fails its check word, and the records from it on come again in the next RESULT_READ. In a command, a word read twice makes the check word fail (status 10), unless the shifted words happen to carry a matching check word
TXE# high (the host is not reading)                      responses wait in the bridge, each for up to the wait bound, then the response ends (Bounded waits). The bridge keeps reading commands into its 16-word buffer, then stops
RXF# high in the middle of a command                     the bridge waits up to the wait bound for the rest, then drops the command with no answer
CLIP_READ and any later command                          the later command is read only after the CLIP_READ answer has ended, with its end word, its refusal or a cut
CLIP_READ while the read-back FIFO is not open           status 4 at once, and no request is sent
CLIP_READ whose request meets an SDRAM-domain reset      status 4 if the header has not arrived, else the answer stops without its end word (Cuts)
read-back words with no CLIP_READ open                   taken and dropped, as is every entry before the header with the command's tag
two CLIP_READs with the same tag                         each is answered from its own request, because the second request is sent only after the first answer has ended and no entry of the first is left in the FIFO
=======================================================  =========================================================================

Resets
------

The read side of the result FIFO is reset by the board reset only. The bridge is
reset by the USB link reset (``rst_usb_link``), which the board reset, a lost
USB PLL lock and the FT600 clock monitor assert (USB link loss), and by its own
expired waits (Bounded waits). It takes the board reset (``rst_board``) as well for
the state that only the board reset clears: the copy and its valid bit, the
register handshake and its synchronizer, ``sent_any``, ``sent_last`` and
``freed_last``. The board epoch has no reset at all.
A core-domain reset, whether from ``SOFT_RESET`` bit 2 or from the reset control,
does not touch the bridge. The input ``core_bus_in_reset`` tells the bridge that
the register bus is in reset, and the bridge answers every register command with
status 2 while it is high. Until its synchronizer has seen the real value after a
board reset, the bridge treats the core as in reset, so the first command after a
board reset can be answered with status 2.

==============================================  ==========  ============  ===========  ===========
State                                           Link reset  Expired wait  Core reset   Board reset
==============================================  ==========  ============  ===========  ===========
command state, both word buffers                cleared     cleared       kept         cleared
copy and its valid bit                          kept        kept          kept         cleared
register handshake that has begun               kept        kept          ended        cleared
``sent_any``, ``sent_last``, ``freed_last``     kept        kept          kept         cleared
board epoch                                     kept        kept          kept         stepped
result FIFO acknowledged pointer                kept        kept          kept         cleared
result FIFO read pointer                        kept        kept          kept         cleared
result FIFO write side                          kept        kept          rewound      cleared
read-back FIFO read side, crossing source       reset       reset         kept         reset
==============================================  ==========  ============  ===========  ===========

The read pointer is moved back to the acknowledged pointer by the next RESULT_READ
whatever happened to it, and a core reset rewinds the write side to the end of the
last whole record. An expired wait resets the read-back FIFO's read side and the
crossing's source only when a CLIP_READ is open.

An access that is waiting for ``reg_ack`` when the core reset begins is answered
with status 2 as soon as the bridge sees ``core_bus_in_reset``. The access may have
been made just before the reset, which is the normal case for a write of 1 to
``SOFT_RESET`` bit 2: the write takes effect and starts the very reset that may cut
its own response. Read back any register whose write was answered with status 2
if you need to know the outcome. The copy keeps status 2 for such a write, so a
resend of it with the same tag gets status 2 again and is not made.

The core domain warns itself at least three ``clk_core`` cycles before
``rst_core`` asserts (Reset plan, Warnings to the neighbours of each target).
A block access that the register bus starts from then until ``rst_core`` has
come through its synchronizer, for example a read queued behind the write of 1
to ``SOFT_RESET`` bit 2, is answered with PSLVERR and never reaches the block,
so its status is 1, or 2 if the bridge sees the reset first.

A board reset cuts any response in progress. After one, discard what you have
received of the open response and start your parser afresh. The next e word shows
the new epoch, and the records restart at sequence 0.

The bridge synchronizes ``core_bus_in_reset`` itself, so you connect the
register-bus reset (or a level that covers it) directly. It must rise no later
than the register-bus reset, stay high until that reset has ended, and last at
least three ``clk_usb`` cycles (30 ns), so that the two-flop synchronizer cannot
miss it. If it were missed, an access in flight would be made a second time after
the reset, because the APB master serves any request that it finds raised when its
reset ends.

USB link loss
-------------

``clk_usb`` is an output of the USB PLL, whose input is the FT600's own clock pin
``usb_clk``. The FT600 stops that clock in USB suspend and when it fails to
enumerate. The PLL runs on for a while before its lock falls, and in that time the
FT600's TXE# and RXF# stay at their last levels, so the pins look like a bus that
takes and gives a word in every cycle. The FT600 clock monitor
(``bvm_usb_clock_monitor``) therefore watches ``usb_clk`` itself. It divides the
pin clock by 16, and when ``clk_ref`` has seen no edge of the divided clock for 8
cycles (320 ns) it asserts the link reset, as a lost PLL lock does. The link reset
is released once the FT600 clock has run without such a gap for
``USB_HOLD_CYCLES`` (2,500 ``clk_ref`` cycles, 100 us) and the PLL is locked.

The monitor also times the beats in ``clk_usb`` (see below). When 9 ``clk_usb``
cycles pass without a beat it raises ``usb_clock_late``, which asserts the link
reset through the reset control at once, and lowers it after 16 beats in a row
that came in time, not counting the late one.

The link reset clears the bridge, its receive and transmit buffers and every
command in flight, but not the copy, the acknowledgement state, the result FIFO or
a register handshake that has begun (Register access path).
The FT600 keeps the words of a command that the bridge had not yet read. After
every link reset and every board reset the pin engine therefore reads words and
drops them until it has seen RXF# high, which means that the FT600 holds no word,
and only then passes words to the command sequencer. A command that was waiting
in the FT600 when the reset ended is dropped with them, and you get no response
to it. Note that the FT600 can raise RXF# for a few cycles between two USB packets
while it holds more words, so the drop can end at a packet boundary, and the
commands after that boundary are then served and answered in order. Keep every
command within one USB packet, as the host tool does by sending each command in a
write of its own, so that such a boundary is also a command boundary.

Resync
~~~~~~

A response is lost when it does not come whole within your time-out, when its k
or a frame's check word fails, or when it carries status 10. Then:

#. stop sending, and flush the host side of the FT600's OUT pipe, so that no old
   word reaches the FT600 later;
#. wait until no word has arrived for one time-out, discarding what does arrive;
#. send the probe. When the lost command was a REG_READ or a REG_WRITE, the probe
   is that command again, with the same tag and words. Otherwise it is a
   REG_READ_REPEAT of ``FPGA_ID`` with n = 1 and a new tag, which leaves the copy
   alone;
#. repeat the last two steps until a whole response with a good check word
   arrives. For a resent REG_READ or REG_WRITE that response is the answer of the
   lost command, and a write was made exactly once;
#. keep the whole records of a RESULT_READ that was cut, or the chunks of a
   CLIP_READ that passed their check, and issue your commands again. A RESULT_READ
   sends again every record that you have not acknowledged. Send CLIP_READ again
   from the first offset that you lack, and set up any read pointer again before
   you send a REG_READ_REPEAT again.

The time-out must be longer than the bridge's wait bound (Bounded waits), so that a
command that a cut left open in the bridge has been dropped before the probe
arrives. Otherwise the probe's words complete that command, which then fails its
check, and the resync takes one more round.

Word confirmation
~~~~~~~~~~~~~~~~~

In ``clk_usb`` the monitor gives a beat for every edge of the divided clock, one
every 8 FT600 cycles and at most 4 ``clk_usb`` cycles late. The pin engine counts
a received word as moved only at the second beat after it, which proves an FT600
clock edge after the word. A received word reaches the command sequencer only
then, so a command word frozen on the pins after the clock has stopped is not
executed.

``clk_usb`` and the FT600 clock have one frequency, so the beats come 8 cycles
apart, or 7 or 9 when the synchronizer takes one toggle a cycle later than the one
before. A stop of the FT600 clock that the PLL rides through stretches the gap by
its length. The monitor raises ``usb_clock_late`` in the cycle after the ninth
without a beat, so the late beat itself is never passed to the pin engine, and
passes no beat until the flag falls. Whatever the pins moved during the stop is
therefore never counted, and the link reset clears it. On the transmit side the
words that the frozen TXE# appeared to take during the stop are lost, and when the
clock returns before the link reset the FT600 takes the words after them, so the
response that you receive has a hole and then ends. A hole in a result frame makes
its check word fail, and a hole in a register response makes its k fail or leaves
it short, so that it ends in a time-out as long as you wait for each response
before you send the next command, as the host tool does. A stop of three or more
FT600 cycles is always caught this way. A stop of one cycle gives a gap of 8 to
10 cycles and is caught only when the synchronizer resolves late after it, and a
stop of two cycles (a gap of 9 to 11) is missed when the synchronizer resolves
late before it and early after it. A stop that is missed while RD# is low reads
the frozen word twice, and one while WR# is low loses the word that the frozen
TXE# appeared to take (Design review, L7). In a command the repeated word makes
the check word fail. In a response the lost word makes a check word fail, but no
link reset follows, so the bridge sends the rest of the response, which you drop
after the failed check. These figures assume that the PLL keeps its phase through
the stop.

The pin engine can also confirm a marked transmit word at the second beat after
the FT600 took it (``tx_first`` and ``tx_first_taken``). Protocol version 1 used
that to hold a record until its first word was confirmed. Version 2 needs no such
hold, because a record stays in the result FIFO until you acknowledge it, so the
bridge marks no word and the confirmation is idle.

=======================================================  ===================================================================
Where the link is lost                                   What you see after the link returns
=======================================================  ===================================================================
no RESULT_READ open, or between two records              nothing lost, the sequence numbers run on
anywhere inside a RESULT_READ response                   every record that you did not receive whole comes again in the next
                                                         RESULT_READ, after the ones that you did receive, which come again as
                                                         copies unless your acknowledgement freed them
=======================================================  ===================================================================

A record that you have received only in part is never completed later, so you
discard it and keep whole records only. Whatever the cut point, no record is lost
and none is sent twice after it has been freed.

Bounded waits
-------------

Every wait of the bridge on the FT600 is bounded by ``WAIT_BOUND_CYCLES``, a
parameter of ``bvm_usb_bridge``, except the wait for the next command. A command is
open from the cycle after its c0 has been taken until its last response word has
gone into the transmit buffer, and its response is open until the FT600 has taken
that word.

=====================================================  ==================================================  ========
Wait                                                   Where                                               Bounded
=====================================================  ==================================================  ========
the next word of a command (RXF#, beats that confirm   after c0, up to and including k                     yes
received words)
room in the transmit buffer (TXE#, the FT600 taking    every word of every response                        yes
words)
the FT600 taking the words in the transmit buffer      whenever the buffer holds a word, also after the    yes
(TXE#)                                                 response's last word
the next command                                       no command open                                     no
the register bus (``reg_ack``)                         REG_READ, REG_WRITE, REG_READ_REPEAT                no
the result FIFO and the read-back FIFO                 RESULT_READ, CLIP_READ                              no
=====================================================  ==================================================  ========

A counter counts the cycles in which the sequencer waits for a command word or for
transmit room, or in which the transmit buffer holds words and the FT600 takes none
(``tx_stuck`` of the pin engine, a register), and starts again from 0 in any other
cycle. The waits on the register bus and on the two FIFOs are not on the FT600. The
core reset ends a wait on the register bus (Resets), the result FIFO holds only
whole records, and the read-back FIFO is fed by the SDRAM side at its own rate, so
none of them needs the bound.

When the count reaches ``WAIT_BOUND_CYCLES`` the wait expires, and the bridge ends
the command or the response as a link reset of the bridge alone would. For one
cycle it resets its command state and the pin engine, which clears both word
buffers, raises WR#, RD# and OE#, releases the data bus, and then drops received
words until it has seen RXF# high. The copy, the board epoch, the acknowledgement
state, a register handshake that has begun and the result FIFO pointers other than
the read pointer are kept. The read pointer is moved back at the next RESULT_READ,
so every record that the cut response carried is sent again.
Nothing outside the bridge is reset, except that an open CLIP_READ is ended as a
link reset ends it. For that the bridge raises ``rb_cut`` in the same cycle, which
resets the read side of the read-back FIFO and the source side of the request
crossing, so the SDRAM side ends the read-back (Cuts). ``rb_cut`` is raised only
while the read-back FIFO is open, so it never resets a side again before that
side's reset exchange has finished.

``WAIT_BOUND_CYCLES`` is 1,048,576 (2^20), 10.49 ms at 100 MHz, the largest bound
that the specification allows. A working link never comes near it inside a command,
because the host writes each command in one USB packet, so its words follow each
other as soon as RXF# falls, and a received word is confirmed within 20 cycles. A
response waits while TXE# is high, which means that the FT600 cannot pass words to
the host, and a host that is slow to read, for example because its process is not
scheduled, causes such waits. The bound is therefore as long as allowed. It
still ends within the acknowledgement budget: an expiry costs at most one lost
RESULT_READ response (Acknowledgement delay). Keep reading while a response is
open. A pause of more than 10.49 ms in which the FT600 can pass you no word ends
the response, and you then run the resync.

FT600 interface
---------------

Every FT600 pin is registered in its I/O cell (``bvm_io_in_reg``,
``bvm_io_out_reg``, ``bvm_io_oe_reg``), so the bridge sees each input one cycle
after the FT600 drives it and its outputs reach the FT600 one cycle after it
decides them.

============  ====  =====  ==============================================================
Pin           Dir   Width  Use
============  ====  =====  ==============================================================
usb_data      io    16     data, driven by the FPGA only while it writes
usb_be        io    2      driven 11 with every written word, ignored on received words
usb_txe_n     in    1      low while the FT600 can take a word
usb_rxf_n     in    1      low while the FT600 has a word for the FPGA
usb_wr_n      out   1      write strobe
usb_rd_n      out   1      read strobe
usb_oe_n      out   1      asks the FT600 to drive usb_data
usb_reset_n   out   1      held high at all times
usb_wakeup_n  in    1      not used
usb_gpio      in    2      not used
============  ====  =====  ==============================================================

``usb_reset_n`` stays high even while the FPGA is in reset, because ``clk_usb``
comes from the FT600 and resetting it would stop the clock of the bridge itself.
The host must send whole 16-bit words.

The 245 mode timing below is the bridge's model of the FT600 and is assumed, not
taken from a measurement. The FT600 model in ``tb/bfm/ft600_host.h`` follows it and
checks the bridge against it.

==============================================================================  ========
Rule                                                                            Status
==============================================================================  ========
the FT600 samples WR#, RD#, OE# and usb_data on the rising edge of clk_usb      assumed
a word is written on an edge where WR# and TXE# are both low                    assumed
once TXE# has risen it stays high for at least two clock edges                  assumed
a word is read on an edge where OE#, RD# and RXF# are all low                   assumed
the FT600 drives usb_data from the cycle after it samples OE# low               assumed
the FT600 releases usb_data within one cycle after it samples OE# high          assumed
usb_data holds the next word to be read while RXF# is low                       assumed
==============================================================================  ========

Reading works as follows. When RXF# is low and the receive buffer has room, the
bridge drives OE# low, waits until the FT600 has surely seen it (see the turnaround
below), then drives RD# low as well. A received word is one
sampled on an edge where the bridge had RD# low and RXF# was low. Because of the
register at each end, up to three words can still arrive after the bridge decides to
stop. The room flag is registered, so it is one cycle old when RD# is decided, and
the bridge stops reading once it holds 11 of its 16 words.

Writing works as follows. The bridge drives usb_data and WR# low when it has a word
and last saw TXE# low. It learns one cycle later whether the FT600 took the word.
The flag that says a word is waiting is registered, so a new word reaches WR# one
cycle later than it would with a combinational flag.
Every word stays in the bridge's 16-word transmit buffer until it has been taken,
and a refused word is sent again, followed by the ones after it. The two-edge rule
for TXE# is what keeps the order: the word behind a refused one is always refused
too. The testbench shows that one-cycle TXE# pulses corrupt the stream.

Between reading and writing, the bridge counts the turnaround in edges of the FT600
clock, not in ``clk_usb`` cycles. ``clk_usb`` comes from the USB PLL, which runs on
for a while when the FT600 stops its clock, and the FT600 sees a change of OE# only
at an edge of its own clock. A turnaround counted in ``clk_usb`` cycles would
therefore drive usb_data while the FT600 still drives it, or drop RD# before the
FT600 has seen OE# low, whenever the FT600 clock stops in the turnaround. After
every change of OE# at the pin, the bridge waits for two beats of the FT600 clock
monitor. The first may come from a divider step before the change, but the second
comes from a step eight FT600 edges later and reaches ``clk_usb`` at most four
cycles late, so at least five FT600 edges have seen the new OE#. Only then does it
drive usb_data (OE# high) or drop RD# (OE# low). A beat in the cycle of the change
does not count. Each turnaround therefore takes 10 to 17 cycles while the clock
runs, where it took 2 (to writing) or 1 (to reading) before, and it never ends
while the clock is stopped. Stopping the drive before OE# falls needs no wait,
because the FT600 drives only after an edge that has seen OE# low.

Because a turnaround is this long, the bridge turns only on conditions that last.
Reading comes first while the command sequencer reads the rest of a started
command and RXF# has not stayed high for 16 cycles, so that the command's wait
ends in time. Otherwise words to send come first: the bridge writes while it has
words to send, and leaves writing for reading only when nothing is left to send,
or when the sequencer waits for a new command and TXE# has stayed high for 16
cycles. While the sequencer waits for transmit room, reading could not help it, so
the bridge keeps writing through TXE# stalls of any length. From reading it turns to
writing as soon as it has a word, TXE# is low and reading does not come first. A
turnaround once begun is always finished. The bridge turns only when nothing is in
flight.

WR# and RD# depend only on the registered bus mode and on TXE# and RXF# as sampled
at the last edge, so each is one LUT away from its I/O register. A change of bus
mode reaches the pins one cycle after it is decided. Note that the bridge can
therefore take one more word from the FT600 in the cycle after it decides to turn
around for writing. The turnaround gaps above are counted at the pins, so the extra
cycle does not shorten them.

Verification
------------

The unit testbench (``make usb-test``) builds the bridge, the FT600 clock monitor,
the APB master, the decoder, the FPGA registers, an APB model of the block port
with random wait states, a trace port model and the result FIFO under Verilator,
with ``clk_usb`` and the FT600 clock at 100 MHz and ``clk_core`` at 50 MHz with
drift. The bridge takes its link reset through ``bvm_reset_sync`` from the board
reset, the testbench's link reset input and ``usb_clock_late``, so it leaves reset
on the second ``clk_usb`` edge as in the design. Its FT600 model checks every
strobe rule above, bus contention and the turnaround, and its host side checks
tags, response lengths, framing, ``max_words``, sequence gaps and every record word.
The FT600 model ignores the pins while the bridge is in reset and keeps the words
that it holds. After every board or link reset the testbench follows the steps of
USB link loss. It forgets its open commands but not the FT600's words, and reads
``FPGA_ID`` again after each 600-cycle timeout until it is answered.

The unit testbench also builds the read-back FIFO (``bvm_async_fifo``, 36 x 1024)
and ``bvm_request_crossing``, with a stand-in for the read-back reader and the slot
manager on a 133.33 MHz ``clk_sdram`` that can be reset alone. The stand-in
answers from words that encode their slot and address, with stalls and burst
gaps, decides refusals in the order 5, 6, 7, 8, and can inject entries that no
command asked for and headers with another tag.

The figures and the case table of this section come from the bridge of protocol
version 1 (release 2.2), whose last run gave 34 passed, 0 failed. Version 2 changes
every command and every register response, replaces the held record by the
acknowledged result stream and adds the copy, the reframing and the wait bound, so
the testbench must follow it, and no version 2 result is recorded here yet.
``make usb-coverage`` runs the same
testbench with line coverage: 249 of 249 lines of the command sequencer, 99 of 99
of the pin engine, 78 of 78 of the read-back FIFO and 21 of 21 of the request
crossing are reached. The input CRC table of the FPGA registers is not written in
this testbench, so 61 of their 67 lines are reached. These figures are from the
run with the read-back. The FT600 clock monitor (25 of 25), the beat check (17 of
17) and the APB master (30 of 32) were last reported before it, and the lines
missed there are unreachable ``default`` branches.

The testbench emulates a link loss in two ways. A link reset with the FT600 clock
running, as a lost USB PLL lock gives, is asserted on the edge after the host has
received a chosen word, or after the bridge has taken a chosen word of a command. A
stop of the FT600 clock holds ``usb_clk`` low and freezes the FT600 model for 1 to
20 cycles, so that it neither samples nor drives and its pins keep their levels,
while ``clk_usb`` runs on. The two clocks share their edges, so the beat
synchronizer never resolves late and every stop adds exactly its length to the gap
between beats. A stop of one cycle is therefore never caught here, and a stop of two
always is.

In the last version 1 run of ``link_reset_loses_only_cut_record`` 19 of the 140 link resets
inside a record came before the record's first word was counted, and that record
was sent again whole, and the case requires both outcomes to occur. On the bridge
as it was before the rules of USB link loss the case failed (36 of its 141 cuts
lost a second record, on the framing of that time), as it did on a bridge that only
kept its held words through the reset (30 cuts) and on a pin engine that counted a
record's first word as taken at once.

The rule that only confirmed words count is proved on the pin engine by
``make usb-formal`` (Formal check below), and the top-level case
``usb_clock_runout`` stops the FT600 clock while ``clk_usb`` runs on.

=====================================  =====================================================================
Test                                   Shows
=====================================  =====================================================================
model_checks                           each FT600 and host check fails on a bad input
read_pending_at_reset_release          a command waiting at the end of the board reset is dropped whole with no response, and the first ``FPGA_ID`` read after it is answered. The bridge left reset 141 cycles after the board reset
fpga_registers                         reset values, outputs, W1C, self-clearing SOFT_RESET, every PSLVERR case
block_window                           reads and writes through APB wait states, block PSLVERR passed on
reg_read_repeat                        n reads of a data port, n = 0, refused burst sends zeros
unknown_op                             ops 0, 6, 9 and 15 give status 3 and drop only c0
result_read_whole_records              framing, exact and short budgets, max_words 0, empty FIFO
result_stream_rate                     0.984 words per clk_usb cycle for six 514-word records
result_fifo_full_drops_whole_records   records dropped at a full FIFO leave no gap
core_reset_answers_status_2            four commands answered within 96 cycles during a core reset, and the write was not made
access_first_cycle_after_core_reset    commands around the end of a core reset, swept over 48 release points, including the first cycle, are served correctly
core_reset_during_access               a stalled APB write hit by a core reset gets status 2 at once and is not made, and a burst cut by a reset ends in zeros
core_reset_mid_record_gap              a record cut by a core reset gives a gap of one
soft_core_reset_round_trip             SOFT_RESET bit 2 write, reset and self-clear, with MODE kept
heavy_back_pressure_mixed_traffic      1,500 mixed commands with TXE# and RXF# stalls
fpga_regs_first_cycle_after_reset      an APB access in the first cycle after the register reset is served
link_reset_loses_only_cut_record       a link reset after each of the 145 record words of a response of five records (43, 13, 33, 43 and 13 words framed), and one with no response open, half of them under TXE# stalls, loses only the record partly received or sends it again whole
board_reset_drops_held_record          a board reset drops the record that the bridge holds, and the next record comes with sequence 0
board_reset_mid_stream                 a board reset in mid-stream, then normal service from sequence 0
link_reset_drops_cut_command           a link reset after each word of REG_WRITE (0x00102001 to 0x0020), REG_READ, REG_READ_REPEAT and RESULT_READ, each followed by REG_READ 0x0010, with RXF# never high and with RXF# high only between commands (22 cuts). The cut command is never answered, no register takes a value that the host did not write, the host sees no unexpected header, and the next command is answered only when RXF# rose in front of it
board_reset_drops_cut_command          the same 22 cuts with a board reset
clock_stop_during_receive              stops of 1 to 20 cycles while RD# is low and the bridge reads six queued REG_WRITEs and six REG_READs, 24 of each length at all 8 phases of the divider. Every stop of 2 cycles or more raises ``usb_clock_late``, no register takes a value never written, every command is answered whole or refused and resent, and the FT600 model sees no bus contention and no RD# before the FT600 has seen OE# low (last run: 18 commands refused with status 10, 3,731 sent again by the resync). Stops of 1 cycle are never caught
clock_stop_during_transmit             stops of 1 to 20 cycles during a RESULT_READ of five records, 41 of each length, 25 of them within two words of a record's first word, half under TXE# stalls. Every stop of 2 cycles or more raises ``usb_clock_late``, and each gives an outcome of the USB link loss table, with a record that fails its check word taken as cut
short_txe_pulse_is_detected            breaking the TXE# rule is caught
clip_read_framing                      granted answers of 0, 1, 511, 512, 513, 1,024, 2,561 and 3,000 words, offset 691,199, ranges ending at the slot's end and crossing offset 65,536, each followed by a framed REG_READ, every word checked against its slot and address
clip_read_refusals                     statuses 8 and 7 at full width (21-bit sum, reserved bits of a2 and a4, slots 20, 0x0020, 0x8013 and 0xFFFF), and 5 and 6 from the slot manager, each two words with a good check word
clip_read_sdram_reset                  status 4 within 71 cycles while the SDRAM side is in reset, the reset released at 48 points around a command (earliest request 1 cycle after the FIFO opened), resets after one and after two read-backs with every answer for its own tag, 4 when the reset precedes the header, and an answer stopped with no end word after it, followed by a served REG_READ
clip_read_drops_stale_entries          4,302 entries with no command open are drained, and answers behind a header of another tag are correct
clip_read_link_reset_at_chunk_ends     a link reset after each of the 40 words around the ends of chunks 0 and 1, half under TXE# stalls, keeps exactly the whole chunks, and one reissue from the first missing offset completes the range
clip_read_clock_stop                   stops of 1 to 20 cycles at 8 points of a 1,300-word answer. Every stop of 2 cycles or more raises ``usb_clock_late``, and every range is read whole after reissues. Stops of 1 cycle are never caught, and each one is recovered through the chunk checks
clip_read_board_reset_mid_answer       a board reset at 4 points of an answer, then the reissue completes the range
clip_read_link_reset_in_handshake      18 link resets before the request, after it, after the header and in mid-chunk, each followed by the same and a different CLIP_READ. The SDRAM side never takes a request twice or late
clip_read_rate                         1.000 words per ``clk_usb`` cycle for 32,930 words with the FT600 never stalling, and 0.241 under 25% TXE# stalls (RESULT_READ 0.244 under the same stalls)
clip_read_mixed_traffic                109 CLIP_READs among 240 commands under TXE#, RXF# and SDRAM-side stalls
=====================================  =====================================================================

While the FT600 clock is stopped, the pin engine takes the frozen TXE# as accepting
every word that it writes. When the clock returns before the late flag has asserted
the link reset, 10 cycles after the last beat, the FT600 takes the words after
those, and the host receives the response with a hole in it. Before the record
check word, 28 of the 720 stops of 3 to 20 cycles in ``clock_stop_during_transmit``
gave such a stream, and where the hole came just before a record's end the host
completed the record with the words that followed and took it as whole with wrong
contents. With the check word, every such record fails its check and is taken as
cut (74 in the last run), and no stop of 2 to 20 cycles gives an outcome outside
the USB link loss table. Stops of 1 cycle, which are never caught here, lose or
repeat words.

``make usb-test-plants`` builds the testbench in folders of its own with a planted
fault and runs only the cases named for it, each of which must fail (9 passed, 0
failed in the last run).

================================  ===========================================  ===========================================================================================
Plant                             Fault                                        Cases that must fail
================================  ===========================================  ===========================================================================================
``BVM_PLANT_NO_DRAIN``            the pin engine never drops received words    read_pending_at_reset_release, link_reset_drops_cut_command, board_reset_drops_cut_command
``BVM_PLANT_NO_LATE_RESET``       the late flag does not reset the bridge      clock_stop_during_transmit
``BVM_PLANT_TURN_IN_CYCLES``      turnarounds counted in ``clk_usb`` cycles    clock_stop_during_receive
``BVM_PLANT_RB_ANY_TAG``          every header carries the last request's tag  clip_read_drops_stale_entries
``BVM_PLANT_RB_NO_EXCHANGE``      the bridge does not see the FIFO's exchange  clip_read_sdram_reset
``BVM_PLANT_RB_LINK_KEEPS_FIFO``  the FIFO's read side ignores the link reset  clip_read_link_reset_at_chunk_ends, clip_read_link_reset_in_handshake, clip_read_clock_stop
================================  ===========================================  ===========================================================================================

The ``BVM_PLANT_RB_`` plants are planted in the testbench top.
``BVM_PLANT_RB_ALWAYS_OPEN`` and ``BVM_PLANT_RB_NO_CUT`` hide only one of
``rd_open`` and ``rd_other_in_reset``. They are equivalent and are not run,
because the bridge reads the exchange from both.

``BVM_PLANT_NO_LATE_RESET`` is planted in the testbench top and stands for a reset
control that ignores ``usb_clock_late``. ``BVM_PLANT_NO_LATE_CHECK``, which passes
beats on while ``usb_clock_late`` is high, is equivalent and is not run. The flag
asserts the link reset in the cycle in which it would hold the late beat back and
keeps it asserted until two edges after it falls, and the pin engine's reset takes
priority over a beat, so the bridge behaves the same with and without it.

Formal check
~~~~~~~~~~~~

``make usb-formal`` checks the pin engine's word confirmation with sby, in
``formal/usb``. The harnesses leave the pin engine's ``rx_flush`` input, which
starts the drop after a status 3 or 10 answer, at its default of 0, so the flush
is not in the proofs. It clears the same receive registers as the reset and sets
the drop flag, as the reset does. All tasks but the ``turn_`` ones also leave the command
sequencer's hints ``cmd_open`` and ``cmd_idle`` at their defaults (0 and 1), under
which the pin engine reads only when it has nothing to send or TXE# has stayed high
for 16 cycles. The first harness (``usb_confirm_formal.sv``) runs the pin engine
on ``clk_usb`` and models the FT600 clock in ``clk_usb`` cycles: one FT600 edge a
cycle until the clock stops for good, TXE# and RXF# frozen from then on, the
divider's top bit toggling on every eighth edge, and the beat reaching the pins 2
or 3 cycles after the toggle, chosen afresh for each toggle, which covers every
phase of the PLL and a synchronizer that resolves late. TXE# stays high for at
least two edges once it rises. The bridge side pushes and pops freely, with one
first word waiting at a time. Two properties are checked, each with the other
direction idle: the receive pointer that the command sequencer sees never passes
the words that an FT600 edge has followed, and a first word is never reported
taken while no FT600 edge has followed it.

=================  =================================================================================
Task               Result
=================  =================================================================================
bounded_rx         no failure within 48 cycles of reset (six beats)
bounded_tx         no failure within 48 cycles of reset (six beats)
reach_rx           covers reached: three words counted, and eight words held back after a stop
reach_tx           covers reached: two first words confirmed, and one waiting after a stop
plant_rx_one_beat  fails as required: received words counted at the first beat (``BVM_PLANT_RX_ONE_BEAT``)
plant_tx_one_beat  fails as required: a first word reported taken at the first beat (``BVM_PLANT_TX_ONE_BEAT``)
=================  =================================================================================

The second harness (``usb_pause_formal.sv``) lets the FT600 clock pause and run
again with the PLL keeping its lock and phase. The clock can pause at any cycle,
for any number of cycles and any number of times, but a pause that ends must have
lasted at least 3 cycles, because the beat check can miss shorter ones (USB link
loss). The edges, the divider and the beat are modelled as in the first harness,
and TXE# and RXF# are frozen while the clock is paused. The beat passes through
``bvm_usb_beat_check``. The pin engine and the bridge model are reset by a
``bvm_reset_sync`` whose input is the board reset or ``usb_clock_late``, as in the
reset control. A word that the pins move in a paused cycle is a copy: a frozen
word read again, or a word that the frozen TXE# only appears to take. Three
properties are checked:

* ``rx_sure_ptr`` never passes a received copy before the link reset clears it.
* ``tx_first_taken`` is never raised for a first word accepted in a paused cycle.
  This also holds in the cycle in which the link reset asserts, because the held
  record survives the link reset and is released by ``tx_first_taken``.
* After every reset, no received word is pushed before RXF# has been sampled high.

The task ``beat_rules`` checks the beat check itself against the rules in USB link
loss: ``usb_clock_late`` rises in the cycle after the ninth without a beat and at
no other time, it falls after 16 beats in a row that came in time (a gap of 9
cycles or less), it has fallen once 16 such beats have come, and no beat reaches
the pin engine while it is high.

The bounded tasks set the hold of the beat check to 2 beats (``-G HOLD_BEATS=2``),
so that the link first comes up about 25 cycles after reset rather than about
135. The hold only sets how long the link stays in reset, and the pin engine
leaves that reset in the same state whatever its length. The unbounded proofs and
``beat_rules`` keep the 16 beats of the design.

======================  ======================================================================================
Task                    Result
======================  ======================================================================================
pause_rx                no failure within 80 cycles of reset (receive and drain properties)
pause_tx                no failure within 68 cycles of reset, past the steps at which the transmit plants fail
pause_reach_rx          covers reached: a pause caught with a copy in the receive buffer (step 54), and two words counted after the link came back (step 104)
pause_reach_tx          covers reached: a pause caught after a copied first word (step 54), and a first word confirmed after the link came back (step 104)
beat_rules              proved unbounded with PDR in about 20 s
plant_tx_no_late_check  fails as required at step 63: the late beat confirms a copied first word in the cycle in which the link reset asserts (``BVM_PLANT_NO_LATE_CHECK``)
plant_rx_no_late_reset  fails as required at step 88: ``usb_clock_late`` left out of the link reset in the harness (``BVM_PLANT_NO_LATE_RESET``)
plant_no_drain          fails as required at step 48: a word pushed before RXF# was seen high (``BVM_PLANT_NO_DRAIN``)
plant_rx_pause_2        fails at step 63, as USB link loss predicts: a pause of 2 cycles between a beat 3 cycles behind its toggle and one 2 cycles behind gives a gap of 9, and the copy is counted
plant_tx_pause_2        fails at step 62: the same for a copied first word
plant_beat_rules        fails as required at step 12: a beat passed on while the flag is high (``BVM_PLANT_NO_LATE_CHECK``)
turn_rules              no failure within 96 cycles of reset (turnaround rules, pauses of any length)
turn_proof              proved unbounded with PDR in about 2 s (turnaround rules)
turn_reach              covers reached: a word written after a word was read, and a word read after a word was written (both step 63)
plant_turn_in_cycles    fails as required at step 36: usb_data driven while the FT600 may still drive it (``BVM_PLANT_TURN_IN_CYCLES``)
======================  ======================================================================================

The ``turn_`` tasks run the pause harness with both directions live, pauses of any
length (``-G MIN_PAUSE=1``, since the turnaround rule does not rest on the late
check) and the command sequencer's two hints to the pin engine free. They model the
FT600's view of OE# as the FT600 model does: an edge at the end of every cycle in
which the clock runs samples OE#, the FT600 drives usb_data after an edge that saw
OE# low and releases it only after an edge that saw OE# high, and it is taken to
have driven the bus before its first edge. Two properties are checked in every
cycle after the board reset: usb_data is driven only when the FT600's last two
edges both saw OE# high, and RD# is low only with OE# low and an FT600 edge before
that saw OE# low. ``turn_rules`` and ``turn_reach`` use a beat hold of 2, and
``turn_proof`` the 16 of the design.

``beat_rules`` first failed at step 133, because ``bvm_usb_beat_check`` counted
the beat that ends a late gap, and the first beat after a reset, as the first of
its 16, so the flag fell after 15 beats that came in time (Design review, L9). The
beat check now counts only beats within 9 cycles of the one before, and leaves its
reset with the gap count that a beat leaves, and the rules are proved. The two
transmit plants then failed only beyond the 48 cycles that they had been given, so
they run to 64.

``BVM_PLANT_NO_LATE_CHECK`` cannot fail on the receive side. The flag resets the
pin engine in the cycle in which it rises, and ``rx_sure_ptr`` is a register that
this reset clears, so the late beat that the plant passes on is lost. On the
transmit side ``tx_first_taken`` is combinational, and the plant fails.

The checks in CI are bounded, except ``turn_proof``, which takes seconds.
``make usb-formal-proof`` runs the other unbounded proofs with PDR, outside CI,
each allowed 7,200 s. The lemmas of the first harness on the
beat timing are proved with it. The tasks below are run one at a time with
``make usb-formal-<task>``.

======================  ===============================================================================
Task                    Result
======================  ===============================================================================
proof_rx                proved in 52 s on the pin engine whose turnaround waits for beats (41 s before it, ``runs/usb-formal.md``)
proof_tx                proved in 6,106 s of the 7,200 s allowed (``runs/usb-formal.md``), on the pin engine before its turnaround waited for beats; not run again since
pause_proof_rx          proved in 88 s: receive and drain properties, hold of 16 beats, without lemmas
pause_proof_tx          not decided: stopped at the 7,200 s limit, and earlier after 4,500 s with a hold of 16 beats and with one of 2, so the transmit side rests on the bounded tasks and ``make usb-formal-proof`` fails
equiv_rx_no_late_check  proved in 55 s with ``BVM_PLANT_NO_LATE_CHECK`` and a hold of 16 beats, so the plant is equivalent on the receive side
plant_tx_no_late_reset  fails as required at step 39, the transmit side of ``BVM_PLANT_NO_LATE_RESET``, after 821 s of ``abc bmc3``, which is too long for CI
======================  ===============================================================================

The monitor's own path from the divider to the beat is not in either harness. Its
latency rests on its two synchronizer flops and the edge flop, and on the routed
bound of the FT600 clock beat crossing (Clock crossings). The pause harness also
assumes that the PLL keeps its phase through a pause, and the reset control
appears in it only as the synchronizer of the link reset.

A short four-state run in Icarus (``make usb-xcheck``) checks that no control
output of the same assembly is unknown in reset, after the board reset and after
the core reset (3 passed, 0 failed). Icarus treats an unknown ``case`` or ``if``
selector optimistically, so this run finds only unreset registers that reach an
output directly. It caught a ``mode`` register whose reset had been removed.

Not covered: the real FT600 and its driver, the I/O timing of the pins (the
assumed rules above are not checked against a datasheet), and a board reset of the
bridge alone while the core side keeps running. The testbench takes the result FIFO
from ``rtl/lib`` and falls back to a behavioural stand-in only when that file is
missing.
