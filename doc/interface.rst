Banding-visibility block prototype: interface
==============================================

This document gives what you see at the ports and registers of the block and of the
FPGA, and on the host link. The behaviour behind them is in the Specification. A
"cycle" is a cycle of the clock named for the port.

Block ports
-----------

Every block port is on clk_core. The reset is active high, asserted asynchronously
and released synchronously outside the block.

===========  ====  =====  ===========  ==========================================================
Port         Dir   Width  Reset value  Meaning
===========  ====  =====  ===========  ==========================================================
clk          in    1                   clk_core, 50 MHz
rst          in    1                   block reset
pix_valid    in    1                   a pixel or an abort is offered
pix_ready    out   1      0            the block takes it; low in reset and during the frame barrier
pix_code     in    10                  luma code
pix_sof      in    1                   first pixel of a frame
pix_eol      in    1                   last pixel of a line
pix_abort    in    1                   abort transfer, no pixel
pix_tag      in    16                  recording attempt [15:8] and slot [7:0], taken with pix_sof. The FPGA puts the hold number in bits 6:5 and the slot in bits 4:0
pix_restart  in    1                   restart the persistence chain, taken with pix_sof
psel         in    1                   APB3
penable      in    1                   APB3
pwrite       in    1                   APB3
paddr        in    16                  byte address, word aligned, block range 0x0000 to 0x0FFF
pwdata       in    32                  APB3
prdata       out   32     0            APB3
pready       out   1      1            high in reset
pslverr      out   1      1            high in reset; also for the errors listed under Block registers
res_valid    out   1      0            a result word is offered
res_ready    in    1                   the result sink takes it
res_data     out   32     0            result word
res_sor      out   1      0            first word of a record
res_eor      out   1      0            last word of a record
res_space    in    13                  free words in the sink, never more than the truth
dbg_probe    out   64     0            probe bus chosen by PROBE_SELECT
dbg_phase    out   5      0x1F         bit s high in a cycle that is an edge of clk_scale[s]
dbg_mark     out   3      0            end of frame, end of line, start of frame of a pixel taken into a frame this cycle (0 for a dropped pixel or one that breaks the line format)
===========  ====  =====  ===========  ==========================================================

A transfer on the pixel port or the result port happens on a rising edge with valid
and ready both high. valid never waits for ready. While the block is in reset,
pix_ready and res_valid are low and every APB access completes at once with
PSLVERR. In the first cycle after the reset ends, the APB port answers normally.
After the reset the block fills both banks of every contrast table (four steps in
each scale) with the default tables, because reset does not clear storage, and
pix_ready stays low until the fill has finished (STATUS bit 10). The four steps are
filled side by side, and the fill takes 8,450 cycles in every build. The block also
leaves reset in the barrier of a discarded frame and clears its pooling state during
the first part of the fill, so STATUS bit 9 reads 1 for the first 4,178 cycles after
the reset ends with five scales, and for the first 264 with one scale, about twice
as long for each scale added. A CONTRAST_DATA read or write during the fill is held
with PREADY low until the fill has finished and then completes normally. A reset
returns every block register to its reset value.

Block registers
---------------

Addresses are byte addresses of 32-bit registers. A shadowed register is written
into a shadow copy and takes effect at the next commit (Specification, Frame barrier
and parameter commit). Every other writable register takes effect in the cycle after
the write.

=======  =================  ======  ==============  ====  =========================================================
Address  Name               Access  Reset           Sh.   Fields
=======  =================  ======  ==============  ====  =========================================================
0x000    BLOCK_ID           RO      0x42564D01      no
0x004    RECORD_VERSION     RO      2               no    record format version
0x008    CONTROL            RW      1               no    bit 0 enable. While 0, pix_ready is high and every pixel is dropped
0x00C    COMMIT             RW      0               no    write 1 to arm. Reads 1 while armed or while the table copy runs
0x010    STATUS             RO      0x600           no    [7:0] active generation, [8] in frame, [9] at the frame barrier or in the barrier after reset, [10] table fill after reset
0x014    FRAME_COUNT        RO      0               no    frames started
0x018    DROPPED_FRAMES     RO      0               no
0x01C    DROPPED_RECORDS    RO      0               no
0x020    DROPPED_PIXELS     RO      0               no
0x024    FORMAT_ERRORS      RO      0               no
0x028    FORMAT             RW      0x04380780      yes   [15:0] width, [31:16] height
0x02C    SCALE_ENABLE       RW      0x1F            yes   bit s enables scale s. A bit of a scale that the build lacks reads 0
0x030    PERCENTILE         RW      655             yes   q, [15:0]
0x034    PROBE_SELECT       RW      0               no    probe bus selection
0x038    PERCENTILE2        RW      6554            yes   q2, [15:0]
0x03C    PERSIST_THRESHOLD  RW      32              yes   T, [7:0], for every scale
0x040    GRAD_THRESHOLD0    RW      48              yes   T_0, [12:0]. Scale s at 0x040 + 4s
0x060    SCALE_WEIGHT0      RW      1               yes   wt_0, [7:0]. Scale s at 0x060 + 4s
0x080    DECIM_H0           RW      0x01030301      yes   h[0] in [7:0] to h[3] in [31:24], stage 0 to 1. Stage k at 0x080 + 8k
0x084    DECIM_V0           RW      0x01030301      yes   v[0] to v[3], stage 0 to 1. Stage k at 0x084 + 8k
0x0A0    DECIM_SHIFT        RW      0x4444          yes   sh of stage k in bits [4k+3:4k]
0x100    CONTRAST_ADDR      RW      0               no    [9:0] entry v, [11:10] step k - 1, [14:12] scale (7 writes every scale)
0x104    CONTRAST_DATA      RW      0               yes   [15:0] shadow entry C_s[k][v] at CONTRAST_ADDR, whose bits [11:0] then increment
=======  =================  ======  ==============  ====  =========================================================

PSLVERR is returned for an address that is not in the table, a write to a read-only
register, a write to a shadowed register or to CONTRAST_DATA while COMMIT reads 1,
and a FORMAT value outside the Specification's frame formats. A refused write
changes nothing and completes at once, and a refused CONTRAST_DATA write leaves
CONTRAST_ADDR where it was. A read of a shadowed register returns the shadow value,
and a read of CONTRAST_DATA returns the shadow table entry. It returns 0 for a scale
that the build lacks, and scales 5 to 7 read scale 0. Bits outside a register's
fields read 0, and PROBE_SELECT keeps and returns all 32 bits written. In a build
with fewer than five scales, the GRAD_THRESHOLD and SCALE_WEIGHT registers of the
missing scales, and the DECIM_H and DECIM_V registers and DECIM_SHIFT fields of the
missing decimator stages, take writes and read back as written, but have no effect.

The entry address in CONTRAST_ADDR bits [11:0] counts through the four step tables
of a scale, entries 0 to 1023 of step 1 first, then steps 2, 3 and 4, and wraps from
the last entry of step 4 to the first of step 1. A host therefore loads all four
tables of a scale (or of every scale) with one CONTRAST_ADDR write and 4,096
CONTRAST_DATA writes, or one step with 1,024. A table write changes only the shadow
bank and takes effect at the next commit with every other shadowed register.

A commit is applied in the swap cycle, which is the cycle in which the block refuses
the start of frame that it takes in the next cycle. The block then copies the new
active tables into the shadow bank, and COMMIT reads 1 until the copy has finished.
The block decides a register access in its setup cycle. Counting from the swap cycle,
a COMMIT read set up in swap + 1025 or earlier returns 1, and a write to a shadowed
register or to CONTRAST_DATA set up in those cycles is refused. From a setup cycle of
swap + 1026 on, COMMIT reads 0 and these writes are accepted. A CONTRAST_DATA read set
up between swap - 1 and swap + 1024 is held with PREADY low and completes in
swap + 1028, and a read set up in swap + 1025 or later is not held.

FPGA registers
--------------

The FPGA registers sit at 0x8000 to 0x8FFF on the same APB bus, in clk_core. Only
the board reset resets them, so a host reset of the core domain leaves the mode and
the formats in place. Status that comes from another domain is taken by a snapshot
handshake, and a read while that domain is in reset returns the last snapshot.

===========  ================  ======  ==========  ==========================================================
Address      Name              Access  Reset       Fields
===========  ================  ======  ==========  ==========================================================
0x8000       FPGA_ID           RO      0x42564D46
0x8004       MODE              RW      0           [1:0] 0 idle, 1 continuous, 2 clip record, 3 clip replay. [2] memory test, only with [1:0] = 0 (a write with [2] set and [1:0] not 0 is refused with PSLVERR). [15:8] replay count, 0 repeats without end
0x8008       SOFT_RESET        RW      0           write 1 to bit 0 video, bit 1 SDRAM, bit 2 core. A bit reads 1 until its reset has finished
0x800C       VIDEO_FORMAT      RW      0x04380780  [15:0] active width, [31:16] active height
0x8010       VIDEO_TIMING      RW      0x04650898  [15:0] clocks per line (2200), [31:16] lines per frame (1125)
0x8014       VIDEO_RATE        RW      1485        clk_video edges expected per 10 us
0x8018       VIDEO_STATUS      RO/W1C  0           sticky: bit 0 clock unhealthy, 1 line length, 2 line count, 3 sync error, 4 sync time-out, 5 FIFO overflow, 6 capture clock step. Bit 8 (RO) video healthy now
0x801C       VIDEO_ABORTS      RO      0           frames aborted by capture
0x8020       FRAMES_CAPTURED   RO      0           whole frames captured
0x8024       FRAMES_STORED     RO      0           frames written to the SDRAM
0x8028       FRAMES_READ       RO      0           frames delivered to the block
0x802C       STORE_STATUS      RO      0           Frame store protocol, Status
0x8030       DOMAIN_STATUS     RO      0           bit 0 video in reset, 1 SDRAM in reset, 2 core in reset, 3 SDRAM initialized
0x8034       HOLD_REQUEST      RW      0           [1:0] hold number, 0 none. Every write clears HOLD_INFO valid
0x8038       HOLD_STATUS       RO      0           the slot manager's side of the hold (Held frames below)
0x803C       PROTOCOL_VERSION  RO      2           version of the host protocol (Host protocol)
0x8040 + 8k  INPUT_CRC_k       RO      0           CRC-32 of the frame that slot k last passed to the block, k = 0 to 19
0x8044 + 8k  INPUT_INFO_k      RO      0           [31:24] attempt, [23] valid (written since the board reset), [20:16] slot (k), [15:0] frame number
0x80E0       HOLD_CRC          RO      0           CRC-32 of the last marked frame whose frame record has ended
0x80E4       HOLD_INFO         RO      0           [31] valid, [22:21] hold number, [20:16] slot, [15:0] frame number of that frame
0x80E8       RESET_COUNTS      RO      see text    [7:0] board resets, [15:8] core-domain resets, each modulo 256
0x8200       bring-up          -       -           phase, code counter and memory test registers, 0x8200 to 0x82FF (Bring-up registers below)
0x8100       TRACE_*           -       -           trace buffer registers, 0x8100 to 0x81FF (Trace buffer below)
===========  ================  ======  ==========  ==========================================================

Any other address in 0x1000 to 0xFFFF returns PSLVERR.

RESET_COUNTS counts the ends of the board reset and of the core-domain reset since
the device was configured, the end after configuration included, so it reads 0x0101
after power-up. Its registers are set by configuration alone and no reset clears
them. A board reset also resets the core domain, so it steps both counts. Compare
the register with your last read to tell what happened: the board count changed
after a board reset, and only the core count after a core-domain reset alone.

The input CRC table lets you tell a fault in the block's input from a fault in its
arithmetic. The unpacker computes the CRC-32 of zlib (reflected polynomial
0xEDB88320, preset and final XOR 0xFFFFFFFF) over the 32-bit data field of every
pixel word of a frame, from the tag-1 word to the tag-3 word, each word taken as four
bytes with the least significant byte first. For a frame read without a fault it
equals ``zlib.crc32(words.astype('<u4').tobytes())`` of the slot's words in address
order. The attempt and frame number come from the frame's information word
(Frame store protocol, Frame information).

Entry k is written at the end of the clk_core cycle after the one in which the block
takes the last pixel of the tag-3 word of a frame read from slot k. A read in the
cycle of that write returns the old register. A frame cut by an abort or by a
core-domain reset writes nothing, and frames read from the ring slots (20 to 22)
never write. Every replay pass writes its entries again, so the table shows the last
frame read from each slot. Only the board reset clears the table, and an entry reads
0 until its first write. Because INPUT_CRC_k and INPUT_INFO_k are two reads, read
INPUT_INFO_k before and after INPUT_CRC_k, and read again if the two differ.

Bring-up registers
~~~~~~~~~~~~~~~~~~

These registers let you find the capture and SDRAM clock phases and test the SDRAM
from the host (User guide, Board bring-up). They sit in clk_core like the other FPGA
registers. The phase state comes from the phase steppers in clk_ref, the code counts
from capture in clk_video and the memory test report from the SDRAM domain, each by
a snapshot, so a read shows a state a few cycles old.

=======  ======================  ======  =====  ===================================================================
Address  Name                    Access  Reset  Fields
=======  ======================  ======  =====  ===================================================================
0x8200   PHASE_VIDEO             RW      conf.  write [5:0] target offset of ``clk_video``, 0 to 31 steps. Read [5:0] target, [13:8] applied offset, [16] busy
0x8204   PHASE_SDRAM             RW      conf.  write [5:0] target offset of ``clk_sdram_pin``, 0 to 47 steps. Read as for PHASE_VIDEO
0x8208   CODE_COUNT_CONTROL      RW      0x2    [0] window open. Writing 1 clears the counts below and opens the window, writing 0 closes it. [1] (RO) settled: capture has taken the last write and the counts shown were taken after it
0x820C   LUMA_CODE_ERRORS        RO      0      timing codes on the luma channel whose protection bits fail
0x8210   CHROMA_CODE_ERRORS      RO      0      timing codes on the chroma channel whose protection bits fail
0x8214   LUMA_CODES              RO      0      timing codes seen on the luma channel
0x8218   CHROMA_CODES            RO      0      timing codes seen on the chroma channel
0x821C   LINE_LENGTH_ERRORS      RO      0      lines of the wrong length
0x8220   FRAMES_DISCARDED        RO      0      frames that capture discarded, for any cause
0x8240   MEMTEST_CONTROL         RW      0      [3:0] tests: bit 0 DQ walks, bit 1 address walk, bit 2 DQM byte lanes, bit 3 pseudo-random fill and check. Write [8] = 1 to start a run of the selected tests. [8] reads 0
0x8244   MEMTEST_BASE            RW      0      [23:0] first word address of the pseudo-random range
0x8248   MEMTEST_COUNT           RW      0      [24:0] words in the pseudo-random range, at most 16,777,216
0x824C   MEMTEST_SEED            RW      0      seed of the pseudo-random sequence, 0 taken as a fixed non-zero seed
0x8250   MEMTEST_STATUS          RO      0      [0] waiting for the frame store to end its transfers, [1] ready, [2] running, [3] done, [4] pass, [5] range error, [6] aborted, [11:8] test running or, after a failing run, the test of the first error: 1 DQ walks, 2 address walk, 3 DQM, 4 random fill, 5 its complement. [15:12] runs started since the SDRAM-domain reset, modulo 16, so that you can tell the end of your run from that of the last one
0x8254   MEMTEST_ERRORS          RO      0      words that failed in the last run, saturating
0x8258   MEMTEST_FIRST_ADDRESS   RO      0      [23:0] word address of the first error
0x825C   MEMTEST_FIRST_EXPECTED  RO      0      data expected at the first error
0x8260   MEMTEST_FIRST_READ      RO      0      data read at the first error
0x8264   MEMTEST_DQ_LANES        RO      0      OR over every error of the expected data XOR the data read
0x8268   MEMTEST_ADDRESS_LANES   RO      0      [23:0] address bits that the address walk found failing
0x826C   MEMTEST_DQM_LANES       RO      0      [3:0] byte lanes whose DQM test failed
=======  ======================  ======  =====  ===================================================================

The memory test's word address is {bank[1:0], row[12:0], column[8:0]}. A phase
write is refused with PSLVERR unless MODE is idle or memory test, and so is a value
above 31 for ``clk_video``, above 47 for ``clk_sdram_pin`` or with a reserved bit
set. A MEMTEST_CONTROL write with bit 8 set is refused unless MODE is memory test.
A run whose base plus count is above 2**24 ends at once with done, range error and
no pass.

The phase registers read the phase steppers' own state, which only configuration
initializes (conf. in the table: 0 after configuration, never reset). A board reset therefore leaves the phases, the targets and their
read-back as they were, and only a new configuration returns both clocks to their
build-time phases. After a write, wait until the target reads back as written with
busy low before you rely on the new phase. A ``clk_sdram_pin`` step puts the SDRAM
in self-refresh around each step (SDRAM, Pin clock steps), and a ``clk_video`` step
discards the frame that capture is taking and sets VIDEO_STATUS bit 6 (Capture,
Capture clock steps). The memory test mode is described in the Frame store
protocol, Memory test mode, and the engine in the SDRAM document, Memory test.

Held frames
~~~~~~~~~~~

In continuous mode you can keep one scored frame in the SDRAM and read it back
while the ring runs on (Frame store protocol, Held frames). You ask for a hold by
writing a number from 1 to 3 to HOLD_REQUEST that differs from the number in
force. The slot manager marks the next frame granted to the block with it and
holds that frame once it has been read whole. Writing another number releases the
held frame and asks for a new one, and writing 0 releases it and asks for nothing.
HOLD_STATUS is a snapshot of the manager's state in ``clk_sdram``.

=======  ===============  ===========================================================
Bits     Field            Meaning
=======  ===============  ===========================================================
15:0     frame number     of the held frame or of the marked frame under read, else 0
20:16    slot             of the held frame or of the marked frame under read, else 0
22:21    number           the last number served, which only the board reset clears
24       armed            the number waits for the next frame granted in continuous mode
25       in flight        the marked frame is being read by the block
26       held             the frame is held in the slot of bits 20:16
27       lost             an SDRAM-domain reset dropped the hold of the number in force
28       read-back        a CLIP_READ of the held slot runs
29       waiting          a new number has arrived and waits for the marked read or the read-back to end
31:30    out slot         the slot outside the ring, 20 plus this value, held or spare
=======  ===============  ===========================================================

HOLD_CRC and HOLD_INFO show the core side. The unpacker computes the CRC-32 of a
marked frame as it does for the INPUT_CRC table, and HOLD_CRC and HOLD_INFO take it,
with the frame's hold number, slot and frame number, in the cycle in which the
block's frame record of that frame ends on the result port. That sets the valid
bit. Every HOLD_REQUEST write clears it, and a write in the same cycle as the
record's end wins. A core-domain reset between the frame's last pixel and the end
of its frame record drops the pending values, so a frame whose records were cut or
abandoned never shows as valid.

A hold counts as scored when HOLD_STATUS shows held and HOLD_INFO is valid with the
same number and frame number. A held frame that does not meet this was not scored,
and you move on by writing the next number. If the block drops the marked frame's
frame record for lack of room in the result FIFO, the hold also reads as not
scored, so keep reading results while you read a held frame back.

Result records
--------------

The record formats are in the Specification, Result records. The result FIFO between
clk_core and clk_usb holds 8,192 words. Ahead of each record it stores one frame
word, {sequence[15:0], 0xA55A}, where the sequence numbers records as they enter the
FIFO. Only the board reset clears the sequence counter. The FIFO makes a record
visible to the USB side only once its last word is written, and a core reset
discards the unfinished record while keeping its sequence number, so the host sees
only whole records and a gap where one was cut.

A record leaves the FIFO only when you acknowledge it. Every RESULT_READ names the
last record that you received whole, frees the records up to it and then sends
again from the oldest record not yet freed, so a record that a link fault cut is
sent again by the next RESULT_READ and you drop the copies by their sequence
numbers. The block's room check counts the records sent but not yet acknowledged as
used. Poll within the interval that the Host protocol derives, or the block drops
records for lack of room, counts them in DROPPED_RECORDS and flags them in the frame
record.

Host protocol
-------------

The host talks to the FPGA in 16-bit words over the FT600-style synchronous FIFO at
100 MHz. This is version 2 of the protocol, which PROTOCOL_VERSION reads. A command
starts with c0 = {op[3:0], 0000, tag[7:0]} and ends with a check word k, the CRC-16
of all its earlier words. Every response starts with r0 = {op[3:0], status[3:0],
tag[7:0]} and carries the command's tag. 32-bit values travel low half first.

==  ================  ============================================  ================================================================
op  Command           Words after c0                                Response
==  ================  ============================================  ================================================================
1   REG_READ          address, k                                    r0, data[15:0], data[31:16], k
2   REG_WRITE         address, data[15:0], data[31:16], k           r0, k
3   RESULT_READ       max_words, ack_seq, ack_flags, k              r0, e, zero or more result frames, end word 0x5AA5
4   REG_READ_REPEAT   address, n, k                                 r0, then n times data[15:0], data[31:16], then k
5   CLIP_READ         slot, offset[15:0], offset[19:16],            r0, chunks of up to 512 SDRAM words with their check
                      count[15:0], count[19:16], k                  words, end word 0x5AA5. Refused: r0 and a check word
==  ================  ============================================  ================================================================

In RESULT_READ, ack_seq is the sequence number of the last record that you received
whole and ack_flags is {epoch[7:0], 0000000, valid}, where the epoch is the one of
the e word of the last response that you parsed, e = {0x00, epoch[7:0]}. The bridge
steps its epoch at every board reset, so an acknowledgement from before a board
reset never frees a record. The check word of a response is the CRC-16 of all its
earlier words.

======  =====================================================================
Status  Meaning
======  =====================================================================
0       done
1       PSLVERR from the register bus. A refused write changed nothing
2       the core domain was in reset, and the access was not attempted
3       unknown op. Answered with r0 and k, then words are dropped until the FT600 holds none
4       CLIP_READ only: the SDRAM domain is in reset, and no read-back was made
5       CLIP_READ only: a recording is in progress
6       CLIP_READ only: no complete clip is stored
7       CLIP_READ only: the slot is above 23
8       CLIP_READ only: the range is beyond the slot (offset + count above 691,200)
9       CLIP_READ only: the slot is one of 20 to 23 and holds no held frame
10      the command's check word failed. Nothing was done. Answered with r0 and k, then words are dropped as for status 3
11      RESULT_READ only: the acknowledgement named neither a record sent and not yet freed nor the last record freed, so nothing was freed
======  =====================================================================

The bridge keeps a copy of the last REG_READ or REG_WRITE that it executed, with its
response. A REG_READ or REG_WRITE whose tag and words all equal the copy's is
answered from the copy and not executed again, so you can resend a command whose
response you lost, a write with side effects included, and it is made exactly once.
Only the board reset clears the copy. The other commands never use or change it.
Use a new tag for every command, open the link with a REG_READ_REPEAT of
PROTOCOL_VERSION, and follow the resync of the Host protocol.

A result frame is 0xA55A, sequence[15:0], each word of one whole record, low half
first, and a CRC-16 check word, 3 + 2L words for a record of L words (35 words for a
frame record, 1,031 for a map record at 1080p). The Host
protocol document defines the check word. RESULT_READ sends a record only
when its frame and the end word still fit in max_words, and sends no part of a
record that is not yet whole. You parse the frames by their lengths, so a data word
of 0x5AA5 is never taken for the end word. The Host protocol document gives the bus
timing of the FT600 interface and the bound of every wait of the bridge.

Trace buffer
------------

The trace buffer samples ``{dbg_mark, dbg_phase, dbg_probe}`` every clk_core cycle
into 2,048 entries of 72 bits, with dbg_probe in bits 63:0, dbg_phase in 68:64 and
dbg_mark in 71:69. Only the board reset resets it, as for the FPGA registers. A
sample matches when ``(probe & mask) == (value & mask)``. In level mode the trigger is
the first matching sample. In edge mode it is the first matching sample whose
previous sample, taken one cycle earlier and possibly before the arming write, did
not match. The first sample kept is the one on the debug port in the setup cycle of
the arming write. With a pre-trigger count P, a capture keeps the last P samples
before the trigger, the trigger sample and the 2047 - P samples after it, and then
stops with DONE set, so a finished capture always holds 2,048 samples.

=======  ==================  ======  =====  ==================================================================
Address  Name                Access  Reset  Fields
=======  ==================  ======  =====  ==================================================================
0x8100   TRACE_CONTROL       RW      0      [0] ARM, write 1 to clear the previous capture and arm. [1] TRIGGER, write 1 for a software trigger. [2] EDGE, 1 edge mode, 0 level mode. ARM and TRIGGER read 0, and every write sets EDGE
0x8104   TRACE_STATUS        RO      0      [0] ARMED, a capture runs. [1] TRIGGERED. [2] DONE. [3] SOFTWARE, the trigger came from TRIGGER. [26:16] TRIGGER_INDEX, the position of the trigger sample in the readout
0x8108   TRACE_PRETRIGGER    RW      0      [10:0] samples to keep before the trigger, 0 to 2047. Taken when you arm
0x810C   TRACE_READ_POINTER  RW      0      [10:0] next sample to read, 0 is the oldest. [17:16] next word of that sample (RO), 0 low, 1 middle, 2 high. A write sets the sample and word 0, and ARM sets both to 0
0x8110   TRACE_MATCH_LOW     RW      0      match value, probe bits 31:0
0x8114   TRACE_MATCH_HIGH    RW      0      match value, probe bits 63:32
0x8118   TRACE_MASK_LOW      RW      0      match mask, probe bits 31:0
0x811C   TRACE_MASK_HIGH     RW      0      match mask, probe bits 63:32
0x8120   TRACE_DATA          RO      -      one word of the sample at the read pointer, in the order low [31:0], middle [63:32], high {24'b0, [71:64]}. The pointer moves to the next sample after the high word, from 2047 to 0
=======  ==================  ======  =====  ==================================================================

PSLVERR is returned, with nothing changed, for any other address in 0x8100 to 0x81FF,
for a write to TRACE_STATUS or TRACE_DATA, and for a TRACE_DATA read while DONE is 0
or in the first cycle with DONE set. A TRACE_CONTROL write with TRIGGER set while the
capture waits for its trigger makes the sample on the debug port in the setup cycle
of that write the trigger sample. With ARM and TRIGGER in one write, the first sample
kept is the trigger. After DONE, a REG_READ_REPEAT of 6,144 reads on 0x8120 returns
the whole capture, oldest first, with the trigger sample at TRIGGER_INDEX.

Where requests meet
-------------------

================================================================  ===============================================================
Requests that meet                                                Outcome
================================================================  ===============================================================
register write and the frame-start commit                         a write before the COMMIT write goes into the shadow and takes effect with that commit; a write while the commit is pending is refused with PSLVERR
contrast table load and the engine's table reads                  the engine reads only the active table and the host writes only the shadow table, so they never meet
CONTRAST_DATA read in the cycle of the commit swap                 the read is held with PREADY low until the table copy after the swap has finished, and then returns the shadow entry, which the copy has just made equal to the newly active one
register access at the end of the table copy                      decided in its setup cycle, as given under Block registers
COMMIT written twice before the barrier                           the second write is accepted and changes nothing, one swap
COMMIT and a discarded frame                                      the swap still happens at the next barrier
register access while the core domain is in reset                 status 2 at once, nothing attempted. An access already in flight when the reset began is finished. One to the FPGA registers or the trace buffer is made. One to the block is made only if the block completed it before the core's reset warning reached the APB master, otherwise it is answered with status 1 or 2 and never reaches the block
register access while the video or SDRAM domain is in reset       served; status of that domain reads its last snapshot
result FIFO full                                                  the block drops the whole record that does not fit and counts it; records already in the FIFO are kept
RESULT_READ with no whole record                                  r0, e and the end word
two host commands                                                 served in order; one command at a time
SOFT_RESET write while a reset of that domain runs                the bit stays 1 and the running reset is not lengthened
CONTROL write and a pixel transfer in one cycle                   the pixel is handled with the old value of enable
pix_sof with pix_restart while CONTROL.enable is 0                the start is dropped, and the next frame that the block takes restarts its chain, with or without the bit
commit and a pix_sof dropped while disabled at one barrier        the commit stays armed and is applied before the next start that the block takes. That frame restarts its chain once and names the new generation
discard in the middle of a block row drain                        the drain writes its whole row, with counts from the stored entries, and the frame is discarded. The next frame that the block scores restarts its chain, so these counts are never sent
core-domain reset in the frame barrier                            the records in progress are abandoned as for any core reset, and the first frame after the reset restarts its chain
record dropped for lack of room                                   the frame was scored and its counts are kept, so the chain goes on
CONTROL write of 0 and the commit swap                            counted from the cycle in which the swap falls with enable set. Set up in swap - 2 or earlier, the start of frame is dropped and the commit stays armed. Set up in swap - 1, the commit is applied in the swap cycle and the start of frame is dropped in the next. Set up in swap or later, the commit is applied and the frame is taken and then discarded
TRACE_CONTROL ARM while a trace capture runs                      the running capture is abandoned and a new one starts from the setup cycle of the write
TRACE_DATA read while DONE is 0                                   refused with PSLVERR, never stale data. The read pointer does not move
trace trigger before the pre-trigger count has filled             the capture keeps the k samples it has, fills 2047 - k after the trigger and reads k in TRIGGER_INDEX
trace software trigger and a matching sample                      the earlier sample is the trigger. On the same sample, SOFTWARE reads 1
trace software trigger while no capture waits for its trigger     ignored
CLIP_READ and a MODE write                                        a MODE write is served after the read-back's answer has ended, because commands are served one at a time. Clip replay and continuous mode run beside a read-back, and a clip stays readable in idle and continuous mode for as long as it is valid
CLIP_READ while clip record is in force                           refused with status 5 until the clip of the attempt is complete, then granted
clip record entered while a read-back holds a slot                the entry waits, frame starts are refused meanwhile, and the new attempt starts in the cycle after the read-back has ended. Any read-back asked for while the entry waits is refused with status 5
CLIP_READ of the slot that the replay is reading                  both read the slot, and neither changes it
SDRAM-domain reset and a read-back                                before the header of the answer, the answer is r0 with status 4 and a check word. After it, the answer stops where it stands with no padding and no end word. The clip is invalid afterwards, so a later CLIP_READ is refused with status 6 until a new clip is recorded
USB link reset or board reset during a read-back                  the answer stops where it stands with no padding. The read-back FIFO is emptied on both sides, the request crossing is cleared on both sides, and the SDRAM side ends its read-back. Send CLIP_READ again from the first offset that you lack
a read-back answer and a later command's tag                      the bridge drops read-back words until the header with its own command's tag arrives, so an answer is never taken for another command
trace match, mask or EDGE write during a capture                  applies to the samples compared after the write, within two samples. TRACE_PRETRIGGER applies from the next ARM
core-domain reset and the trace buffer                            the trace is in the board-reset domain of the register bus, so it keeps capturing and can record the block's reset. Register commands return status 2 until the core reset ends
HOLD_REQUEST write and a ring grant in the same cycle             the grant is taken first. If the number was armed before that cycle, the grant carries it and the new number waits for the grant's end
HOLD_REQUEST write while the marked frame is read                 the new number waits. At the end of the read the manager compares the marked number with the number in force
marked read ends whole, number unchanged                          the frame is held, its slot leaves the ring and the spare slot joins it
marked read ends whole after a new number                         nothing is held, and the new number is served in the same cycle: armed if 1 to 3, nothing if 0
marked read aborted, number unchanged                             the next ring grant is marked again with the same number. A pixel FIFO reset and a core-domain reset abort the read
marked read aborted after a new number                            the new number is served as after a whole read
HOLD_REQUEST write while a CLIP_READ of the held slot runs        the release waits until the read-back has ended, and the answer is whole
CLIP_READ of slot 20 to 23                                        decided ahead of the clip statuses. Granted with attempt 0 when the slot is held, status 8 if the range is beyond it, status 9 otherwise, with or without a clip and during a recording
CLIP_READ of the held slot and clip record                        the read-back of a held slot holds no clip slot, so it never delays an entry into clip record, and a clip read-back never delays a hold
mode change while a frame is held, armed or marked                nothing changes for the hold. A held frame survives idle, clip record and clip replay, an armed number waits for the next ring grant in continuous mode, and a marked read is finished and judged at its end
SDRAM-domain reset and the hold                                   the held frame, the armed number and any marked read are dropped, and HOLD_STATUS shows lost. The number in force arms nothing when the bundle delivers it again, so write a new number to hold a new frame. A new number written during the reset is served after it. A CLIP_READ of the dropped slot is refused with status 9
video-domain reset and the hold                                   the capture cut is a write cut in the ring like any other. A held frame, an armed number and a marked read are unchanged
core-domain reset and the hold                                    an aborted marked read is marked again as above. A frame whose frame record the reset cut or abandoned never sets HOLD_INFO valid
board reset and the hold                                          clears HOLD_REQUEST, the number served, HOLD_CRC and HOLD_INFO, so the next write of 1 to 3 arms
USB link reset during a CLIP_READ of the held slot                the answer stops with no padding, the read-back ends and the frame stays held. Send CLIP_READ again from the first offset that you lack
memory test mode entered while the frame store runs               the entry is a change to idle. A read-back in progress ends first, the clip and any held frame are lost, and the engine starts only after the writer, the frame reader, any read-back and any marked read have ended (MEMTEST_STATUS bit 0 meanwhile)
memory test start during a run or while the entry waits           a start while a run is going is ignored. A start while the entry waits runs once the waits are over
memory test mode left during a run                                the run stops with aborted set, every bank is precharged and the mode register loaded again before the writer starts, and the chain restarts as for any mode change
phase write while a step of that clock runs                       the new target replaces the old one, and the stepper goes on one step at a time towards it
phase write outside idle and memory test                          refused with PSLVERR, nothing changed
board reset during a phase step                                   the step completes, and the applied offset keeps equal to the PLL's phase
RESULT_READ whose response is cut                                 the records that it sent stay in the FIFO and are sent again by the next RESULT_READ
RESULT_READ acknowledging a record from before a board reset      status 11, nothing freed, the records from sequence 0 follow
REG_READ or REG_WRITE resent with its tag and words               answered from the copy, not executed again
USB link reset during a register access                           the access that has started is finished and kept in the copy, so the resend after the resync is answered from the copy and the access is made once
================================================================  ===============================================================

FPGA ports
----------

=============  ====  =====  ===========  =================================================
Port           Dir   Width  Standard     Meaning
=============  ====  =====  ===========  =================================================
osc_clk25      in    1      LVCMOS33     25 MHz reference
vid_clk        in    1      LVCMOS18     receiver pixel clock, 148.5 MHz
vid_y          in    10     LVCMOS18     luma samples and timing reference codes
vid_c          in    10     LVCMOS18     chroma samples and timing reference codes
vid_lock       in    1      LVCMOS18     receiver locked
vid_rst_n      out   1      LVCMOS18     receiver reset
sdr_clk        out   1      LVCMOS33     SDRAM clock, 133.33 MHz
sdr_cke        out   1      LVCMOS33
sdr_cs_n       out   1      LVCMOS33
sdr_ras_n      out   1      LVCMOS33
sdr_cas_n      out   1      LVCMOS33
sdr_we_n       out   1      LVCMOS33
sdr_ba         out   2      LVCMOS33
sdr_a          out   13     LVCMOS33
sdr_dqm        out   4      LVCMOS33
sdr_dq         io    32     LVCMOS33
usb_clk        in    1      LVCMOS33     FT600 clock, 100 MHz
usb_data       io    16     LVCMOS33
usb_be         io    2      LVCMOS33
usb_txe_n      in    1      LVCMOS33
usb_rxf_n      in    1      LVCMOS33
usb_wr_n       out   1      LVCMOS33
usb_rd_n       out   1      LVCMOS33
usb_oe_n       out   1      LVCMOS33
usb_reset_n    out   1      LVCMOS33
usb_wakeup_n   in    1      LVCMOS33     not used
usb_gpio       in    2      LVCMOS33     not used
btn_rst_n      in    1      LVCMOS33     board reset button
led            out   4      LVCMOS33     see the User guide
=============  ====  =====  ===========  =================================================

Sites and banks are in the Pin and bank plan.
