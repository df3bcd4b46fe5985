Trace buffer
============

The trace buffer (``bvm_trace``) records the block's debug port so that you can see
what the block did around an event of your choosing. Every ``clk_core`` cycle it
takes one 72-bit sample, ``{dbg_mark, dbg_phase, dbg_probe}``, into a circular
memory of 2,048 entries. You set a masked match on the probe word, choose level or
edge triggering and say how many samples to keep before the trigger. Once armed, the
buffer runs until the trigger, fills the rest of the memory with the samples that
follow and stops. You then read the capture through the register bus at 0x8100 to
0x81FF, oldest sample first.

The unit runs on ``clk_core`` and is reset only by the board reset of the register
bus (``rst_core_board``), like the FPGA registers. A host reset of the core domain
does not touch it.

Ports
-----

==============  ====  =====  ==========================================================
Port            Dir   Width  Meaning
==============  ====  =====  ==========================================================
clk_core        in    1      core clock, 50 MHz
rst_core_board  in    1      board reset of the register bus, asynchronous assert
dbg_probe       in    64     block probe bus
dbg_phase       in    5      block scale phases
dbg_mark        in    3      block frame markers
psel            in    1      APB3, from the decoder's trace port
penable         in    1      APB3
pwrite          in    1      APB3
paddr           in    8      byte offset within 0x8100 to 0x81FF
pwdata          in    32     APB3
prdata          out   32     APB3, 0 for a refused access
pready          out   1      always 1, no wait states
pslverr         out   1      refused access, see the register table
==============  ====  =====  ==========================================================

Samples
-------

===========  ==============
Sample bits  Signal
===========  ==============
63:0         ``dbg_probe``
68:64        ``dbg_phase``
71:69        ``dbg_mark``
===========  ==============

Each sample passes through two register stages before it is written, so the sample
written in a cycle is the one that was on the debug port two cycles earlier. Only the
probe word takes part in the match.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and are
ignored on writes.

=======  ==================  ======  =====  ==================================================================
Address  Name                Access  Reset  Fields
=======  ==================  ======  =====  ==================================================================
0x8100   TRACE_CONTROL       RW      0      [0] ARM, write 1 to clear the previous capture and arm. [1] TRIGGER, write 1 for a software trigger. [2] EDGE, 1 edge mode, 0 level mode. ARM and TRIGGER read 0, and every write sets EDGE
0x8104   TRACE_STATUS        RO      0      [0] ARMED, a capture runs. [1] TRIGGERED. [2] DONE. [3] SOFTWARE, the trigger came from TRIGGER. [26:16] TRIGGER_INDEX, the position of the trigger sample in the readout
0x8108   TRACE_PRETRIGGER    RW      0      [10:0] samples to keep before the trigger, 0 to 2047. Taken when you arm
0x810C   TRACE_READ_POINTER  RW      0      [10:0] next sample to read, 0 is the oldest. [17:16] next word of that sample (RO), 0 low, 1 middle, 2 high
0x8110   TRACE_MATCH_LOW     RW      0      match value, probe bits 31:0
0x8114   TRACE_MATCH_HIGH    RW      0      match value, probe bits 63:32
0x8118   TRACE_MASK_LOW      RW      0      match mask, probe bits 31:0
0x811C   TRACE_MASK_HIGH     RW      0      match mask, probe bits 63:32
0x8120   TRACE_DATA          RO      -      one word of the sample at the read pointer: low [31:0], middle [63:32], high {24'b0, [71:64]}
=======  ==================  ======  =====  ==================================================================

PSLVERR is returned, with nothing changed, for any other offset in the window, for a
write to TRACE_STATUS or TRACE_DATA, for a TRACE_DATA read while DONE is 0 or in the
first cycle with DONE set, and for every access while ``rst_core_board`` is
asserted. A refused TRACE_DATA read does not move the read pointer.

Capture
-------

A sample matches when ``(probe & mask) == (value & mask)``. In level mode the trigger
is the first matching sample. In edge mode it is the first matching sample whose
previous sample did not match, where the previous sample is the one taken a cycle
earlier, even if that was before the arming write. A mask of 0 matches every sample,
so a level trigger then fires on the first sample.

A TRACE_CONTROL write with ARM set starts a capture. The first sample kept is the one
on the debug port in the setup cycle of that write, and the EDGE bit of the same
write already applies to it. Arming clears TRIGGERED, DONE, SOFTWARE and
TRIGGER_INDEX, sets ARMED, sets the read pointer to sample 0 word 0, and takes a copy
of TRACE_PRETRIGGER for this capture.

With a pre-trigger count P, the capture keeps the last P samples before the trigger,
the trigger sample and the 2047 - P samples after it. It then clears ARMED and sets
DONE. A capture therefore always holds 2,048 samples (40.96 us at 50 MHz), and the
trigger sample is at TRIGGER_INDEX in the readout.

A trigger can come before P samples have been kept since arming. The capture then
keeps the k samples it has, the trigger sample, and 2047 - k samples after it, and
TRIGGER_INDEX reads k. For example, with P = 1500 and a match on the 301st sample
after arming, TRIGGER_INDEX is 300 and 1,747 samples follow the trigger.

A TRACE_CONTROL write with TRIGGER set while the capture waits for its trigger makes
the sample on the debug port in the setup cycle of that write the trigger sample, and
sets SOFTWARE. A match on an earlier sample wins. If ARM and TRIGGER are set in one
write, the first sample kept is the trigger and TRIGGER_INDEX is 0. A TRIGGER write at
any other time is ignored.

Match value, mask and EDGE are used as they stand when each sample is compared, so a
change during a capture applies within two samples. Set them before you arm.

Readout
-------

Read a finished capture through TRACE_DATA. Each sample takes three reads (low,
middle, high), and the read pointer moves to the next sample after the high word,
from 2047 back to 0. A write to TRACE_READ_POINTER selects a sample and restarts at
its low word. Because arming sets the pointer to 0, a REG_READ_REPEAT of 6,144 reads
on 0x8120 after DONE returns the whole capture in order, oldest first, with the
trigger sample at TRIGGER_INDEX.

The host library wraps these steps. For example:

.. code-block:: python

   from bvm_host import trace

   trace.arm(device, value=0x0000_0001_0000_0000, mask=0x0000_0001_0000_0000,
             pretrigger=1024, edge=True)
   trace.wait_done(device, timeout=5.0)
   capture = trace.read_capture(device)
   print(capture.trigger_index, capture.trigger)

``trace.software_trigger(device)`` sends a TRIGGER write that keeps the current
EDGE bit, and ``read_capture`` writes the read pointer to 0 before it reads.

Where requests meet
-------------------

=====================================================  ===================================================================================
Requests that meet                                     Outcome
=====================================================  ===================================================================================
ARM while a capture runs                               the running capture is abandoned and a new one starts from the setup cycle of the write
ARM after DONE                                         the previous capture can no longer be read. TRACE_DATA is refused until the new one is done
TRACE_DATA read while DONE is 0                        PSLVERR, the read pointer does not move
TRIGGER while not waiting for a trigger                ignored
TRIGGER and a matching sample                          the earlier of the two samples is the trigger. On the same sample, SOFTWARE reads 1
trigger before P samples are kept                      the capture keeps the k samples it has, fills 2047 - k after the trigger and reads k in TRIGGER_INDEX
TRACE_PRETRIGGER write during a capture                applies from the next ARM
match, mask or EDGE write during a capture             applies to the samples compared after the write, within two samples
TRACE_READ_POINTER write during a capture              accepted. The pointer is used once the capture is done
core-domain reset (SOFT_RESET bit 2)                   the trace is not reset and keeps capturing, so it records the block going into reset and coming out of it. The bridge answers status 2 while the core is in reset, so you read the capture after the reset ends
board reset                                            every register returns to its reset value and any capture is lost
=====================================================  ===================================================================================

To trigger on the block going into reset, note that the block holds ``dbg_probe`` at 0
in reset. An edge trigger with a full mask and a value of 0 fires on the first cycle
of the reset, provided that the selected probe is not 0 just before it. PROBE_SELECT
itself returns to 0 with the block reset.

Memory
------

The memory is a plain array of 2048 x 72 bits with one write port and one read port.
Yosys maps it to 8 DP16KD in 2048 x 9 mode (147,456 bits), which ``make
trace-synth`` checks. The read port reads every cycle at ``write address + read
pointer``, and TRACE_DATA selects the word from the registered output, so a data
read needs no wait state. The address after the last write is the oldest sample,
because exactly 2,048 samples are written after arming before the capture stops.

A read and a write of one address in one cycle never reach the host. The last write
happens in the cycle before DONE rises, and TRACE_DATA is refused until DONE has been
1 for a cycle.

Verification
------------

============================  ==================================================================================================
Target                        What it runs
============================  ==================================================================================================
``make trace-test``           Verilator testbench ``tb/unit/trace/tb_trace.cpp`` against its reference model
``make trace-lint``           Verilator lint with ``-Wall``
``make trace-test-planted``   the testbench on four copies of the RTL with one planted fault each, failing unless each copy fails
``make trace-synth``          Yosys ``synth_ecp5 -nowidelut``, failing unless the memory maps to 8 DP16KD
``make trace-ooc``            out-of-context place and route at 67 MHz, outside CI
============================  ==================================================================================================

The testbench drives a pseudo-random probe, forces matches at chosen samples and
reads every capture back in full through TRACE_DATA, comparing each sample with the
model. It covers level and edge triggers, sparse, full and empty masks, pre-trigger
counts of 0, 1, 513, 700, 1000, 1024 and 2047, triggers before the pre-trigger count
fills, software triggers with and without ARM and on the same sample as a match,
re-arming while waiting, while filling and after DONE, the read pointer and word
order across the wrap, refused accesses including a data read in the first cycle
with DONE set, a board reset during a capture, and a read back of every register.
The planted faults are an edge trigger that ignores the previous sample, a capture
that stops one sample early, a read pointer that moves after the middle word, and a
data port that answers in the first cycle with DONE set.

The top-level case ``trace_capture`` (``make top-test``) runs the trace buffer in
the whole design, with every access made by the FT600 host model. The testbench
records ``dbg_probe``, ``dbg_phase`` and ``dbg_mark`` at the block's ports in every
``clk_core`` cycle, and the setup cycles of the trace register writes. From those
alone it works out the trigger sample, TRIGGER_INDEX and SOFTWARE of each capture,
then reads the capture with one REG_READ_REPEAT of 6,144 reads and compares all
2,048 samples with the recorded ones. It makes three captures:

==========================  ================  ===========================================================================
Capture                     PROBE_SELECT      Trigger
==========================  ================  ===========================================================================
position match              0                 level match on the pixel taken at column 100 of row 57, armed in row 40, P = 1000, so the memory wraps
software trigger            3                 TRIGGER write 10 us after ARM, P = 2047, so the trigger comes before P samples are kept
re-armed edge match         0                 edge match on the frame control entering its record state, P = 100, armed again 5 us after the first ARM
==========================  ================  ===========================================================================

Two planted faults in the testbench's own prediction show that the comparison can
fail: ``--plant trace_index`` expects TRIGGER_INDEX one higher and ``--plant
trace_sample`` flips one bit of sample 1,234. Both make the case fail, on every
capture.

The timing of a match, mask or EDGE change during a capture is not checked by the
testbench. The host library's trace helpers are tested against a register-level
stand-in in ``host/tests/test_trace.py`` (``make host-test``).
