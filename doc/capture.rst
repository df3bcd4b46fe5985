Video capture
=============

The capture unit (``bvm_capture``) runs on ``clk_video``. It takes the 20-bit
BT.1120 output of the video receiver, finds the timing reference codes in the luma
stream, keeps the active luma samples of each progressive frame and packs them
three to a word into the capture FIFO. The chroma stream is searched for timing
codes too, but only to count them, so chroma never changes what is captured. While a
window that the host opens is open, the unit counts timing codes and their errors on
both channels, lines of the wrong length and discarded frames, which is how you find
the capture clock phase on the bench. A separate clock monitor (``bvm_video_monitor``)
on ``clk_ref`` decides whether ``clk_video`` can be trusted, and the reset control
holds the video domain in reset while it cannot.

Ports
-----

=====================  ====  =====  ====================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ====================================================
clk_video              in    1      video clock from the video PLL
rst_video              in    1      video-domain reset, asynchronous assert
vid_y, vid_c           in    10     receiver pins, luma and chroma streams
width                  in    16     active samples per line (VIDEO_FORMAT[15:0])
height                 in    16     active lines per frame (VIDEO_FORMAT[31:16])
line_total             in    16     clocks per line (VIDEO_TIMING[15:0])
cfg_valid              in    1      format bundle has arrived since reset
capture_enable         in    1      host mode asks for capture
wr_valid               out   1      capture FIFO write
wr_ready               in    1      capture FIFO not full
wr_data                out   36     {tag[3:0], data[31:0]}
wr_other_in_reset      in    1      FIFO read side in reset (FIFO status output)
phase_step_notice      in    1      the video phase stepper is stepping, asynchronous
count_window           in    1      counting window open, level in ``clk_video``
in_frame               out   1      level, a frame is being written
frame_captured         out   1      pulse, a tag-3 word was written (FRAMES_CAPTURED)
frame_aborted          out   1      pulse, a frame was aborted (VIDEO_ABORTS)
err_line_length        out   1      pulse, VIDEO_STATUS bit 1
err_line_count         out   1      pulse, VIDEO_STATUS bit 2
err_sync               out   1      pulse, VIDEO_STATUS bit 3
err_timeout            out   1      pulse, VIDEO_STATUS bit 4
err_overflow           out   1      pulse, VIDEO_STATUS bit 5
err_phase_step         out   1      pulse, VIDEO_STATUS bit 6
luma_code_errors       out   32     LUMA_CODE_ERRORS
chroma_code_errors     out   32     CHROMA_CODE_ERRORS
luma_codes             out   32     LUMA_CODES
chroma_codes           out   32     CHROMA_CODES
line_length_errors     out   32     LINE_LENGTH_ERRORS
frames_discarded       out   32     FRAMES_DISCARDED
=====================  ====  =====  ====================================================

The format inputs, ``cfg_valid``, ``capture_enable`` and ``count_window`` are
quasi-static and must already be in ``clk_video``. Every pulse lasts one
``clk_video`` cycle, so you count them in the video domain and pass the counts and
sticky bits to ``clk_core`` through a snapshot crossing. The six counters are
registers in ``clk_video`` for the same snapshot.

Timing reference decode
-----------------------

The pins are registered in the I/O cells (``bvm_io_in_reg``). The luma stream is
searched for the preamble 3FF 000 000, and the fourth word is taken as XYZ. Its bits
F, V and H are checked against the four protection bits with the usual single-error
correcting code. The syndrome is formed as follows:

.. code-block:: text

   s3 = P3 ^ V ^ H     s2 = P2 ^ F ^ H     s1 = P1 ^ F ^ V     s0 = P0 ^ F ^ V ^ H

=========================  ==========================================
Syndrome s3..s0            Result
=========================  ==========================================
0000                       code word, used as received
1000, 0100, 0010, 0001     one protection bit wrong, F V H used as received
0111                       F corrected
1011                       V corrected
1101                       H corrected
any other                  uncorrectable, sync error
=========================  ==========================================

A decoded code with H = 1 is an EAV and one with H = 0 is an SAV. The chroma
stream carries its own codes at the same positions. They are matched and their
syndrome is formed in the same way, but they only feed the code counters. Bits 1:0
of XYZ and its bit 9 are ignored on both channels.

Detection is pipelined. The reserved codes are flagged one stage after the pins,
the preamble is matched in the next, the protection bits are decoded in the stage
after that, and the line logic sees a decoded EAV or SAV on the cycle that carries
the 3FF word. No sample is therefore counted as active before the unit knows
whether it starts a timing reference.

Frames and lines
----------------

A digital line starts with its EAV, which carries the V bit of the line it starts.
A frame starts on the SAV of the first line with V = 0 whose preceding line had
V = 1, both with F = 0. The frame's line then has exactly ``width`` active samples
between its SAV and the next EAV. That EAV must have V = 0 while lines remain, and
V = 1 after line ``height`` - 1, which ends the frame. Frames with F = 1 are not
captured.

The format inputs are sampled only between frames, so a new VIDEO_FORMAT or
VIDEO_TIMING takes effect at the next frame start. The width must be a multiple of
3 (the contract's formats are multiples of 48), because the last word of a line
must be whole.

Packing and the write port
--------------------------

Samples are packed three to a word, the first in bits 9:0 and bits 31:30 zero. The
first word of a frame has tag 1, the last word of every line but the last has tag
2, the last word of the frame has tag 3 and all others tag 0. The last word of each
line is held until the EAV that follows it is decoded, so its tag, or an abort in
its place, is decided from that EAV.

The write port has one output register, and ``wr_valid`` never depends on
``wr_ready``. A new word is ready at most every third cycle. The unit counts an
overflow when a new word is ready while the previous one is still waiting, which
means ``wr_ready`` was low for the two cycles in between as well. The capture FIFO
must absorb the longest SDRAM bus denial (about 35 words), so an overflow is a
fault and aborts the frame.

Errors and aborts
-----------------

Inside a frame, each check below aborts the frame. The unit writes one abort
marker (tag 8, cause in bits 7:0), raises ``frame_aborted`` and the status pulse
of the cause, and then discards everything up to the next frame start. If the
previous word is still waiting in the output register, the marker follows it as
soon as ``wr_ready`` allows, and pixels are dropped meanwhile. No new frame starts
until the marker has been written.

=================  =====  ===================================================  ===============
Error              Cause  Condition                                            VIDEO_STATUS
=================  =====  ===================================================  ===============
line length        1      a timing reference inside the active samples, or no  bit 1
                          EAV right after sample ``width`` - 1
line count         2      EAV with V = 1 before line ``height`` - 1 ends, or   bit 2
                          V = 0 after it
sync error         3      uncorrectable XYZ, F = 1, an SAV in place of the     bit 3
                          line-ending EAV, two EAVs or two SAVs in a row, or
                          an SAV whose V differs from its EAV
sync time-out      4      2 x ``line_total`` cycles without a decoded EAV      bit 4
FIFO overflow      7      see Packing and the write port                       bit 5
mode change        10     ``capture_enable`` or ``cfg_valid`` low               none
clock step         11     ``phase_step_notice`` high (Capture clock steps)      bit 6
=================  =====  ===================================================  ===============

When two errors meet, the first one seen wins, so every aborted frame has
exactly one marker and one status pulse. Within one cycle the order is FIFO
overflow, mode change, clock step, sync time-out, line length, line count and sync
error. Errors outside a frame are not reported,
because nothing is lost. The next frame is still taken only at a real frame start,
so a stream that has just recovered is never captured from mid-frame.

The same rule applies after reset. After ``rst_video`` is released the unit must
see a V = 1 line followed by a V = 0 line before it writes a word.

Causes 5 and 6 are not written by this unit. A video-domain reset, including the
one that the reset control applies when the clock turns unhealthy, empties the
capture FIFO, and the SDRAM side reports the lost frame. When the FIFO's read side
is reset (``wr_other_in_reset`` high), the FIFO is emptied as well. The unit then
drops the frame without a marker or a status pulse, stops driving ``wr_valid`` and
waits for the next frame start. The FIFO must raise ``wr_other_in_reset`` no later
than it drops ``wr_ready``, or an overflow is reported first.

Capture clock steps
~~~~~~~~~~~~~~~~~~~

A run-time step of ``clk_video`` (Clock plan, Capture clock steps) can take a
sample outside the data window, so capture treats the step as a fault of the frame
in progress. ``phase_step_notice`` comes from the video phase stepper, which raises
it 160 ns before each PHASESTEP pulse and lowers it 2.56 us after the pulse, and it
passes a two-stage ``bvm_sync`` in ``clk_video``. While the synchronized notice is high:

* a frame in progress is aborted with cause 11 and ``err_phase_step``, like any
  other error, so it ends in one abort marker and one ``frame_aborted`` pulse,
* no frame starts.

Once the notice has fallen, the next frame start is taken as usual and that frame
is captured whole. A step between frames discards nothing and raises no pulse, and
a move of several steps keeps the notice high throughout, so it discards at most the
one frame in progress when it began. Downstream the marker ends the frame in the
SDRAM like any abort, and the block restarts its persistence chain on the next
frame that it scores.

Expected symptoms
~~~~~~~~~~~~~~~~~

=========================================  ==============================
Event on the cable                         Cause seen
=========================================  ==============================
short or long line                         1
lines missing, extra lines, frame cut off  2
a single TRS hit by two bit errors         3
one bit error in XYZ                       none, frame kept
timing codes stop in horizontal blanking   4
timing codes stop inside an active line    1
one line without timing codes              2
=========================================  ==============================

Code counters
-------------

The counters tell you whether the capture clock samples the pins inside the data
eye. The timing reference 3FF 000 000 XYZ drives every data line to both levels
once per code on each channel, and there are two codes on every line, so a phase
outside the eye shows as codes whose protection bits fail, as codes missing from
the count and as lines of the wrong length. The counters run in any mode,
including idle, because the phase registers accept a write only in idle or memory
test mode.

=====================  ==================================================================
Counter                Counts, while the window is open
=====================  ==================================================================
luma_code_errors       luma timing codes whose syndrome s3..s0 is not 0000, correctable
                       or not
chroma_code_errors     the same on the chroma channel
luma_codes             luma timing codes matched (3FF 000 000 followed by any word)
chroma_codes           the same on the chroma channel
line_length_errors     lines of the wrong length, as defined below
frames_discarded       frames that capture discarded: every abort marker, whatever its
                       cause, and every frame dropped without a marker because the FIFO
                       read side was reset
=====================  ==================================================================

A line runs from one decoded EAV to the next. It has the right length when it is
exactly ``line_total`` clocks long and its last decoded SAV lies exactly ``width``
+ 4 clocks before its closing EAV, that is, ``width`` samples follow the SAV. A line
with no SAV, or whose EAV was not decoded (the next line is then twice as long), is
of the wrong length. Every line counts, blanking lines and lines outside a frame
included. The first EAV after a reset only starts a line, and lines are judged only
while ``cfg_valid`` is high. A code whose preamble is hit is not matched at all, so
it lowers ``luma_codes`` or ``chroma_codes`` rather than raising an error count. At
1080p a clean feed gives 2 x 1125 = 2250 codes a frame on each channel and no error.

The window is the level ``count_window`` (CODE_COUNT_CONTROL bit 0 through the mode
bundle). Its rising edge clears all six counters, and they count only while it stays
high. After it falls they keep their values. Each counter stops at 2**32 - 1 instead
of wrapping. A video-domain reset clears them, and a step of the capture clock
during the window is counted like any other fault, so open the window only after
PHASE_VIDEO reads back with busy low. The events are registered once before they
reach the counters, so an event is counted when it lies inside the window by one
cycle on each side.

Clock monitor
-------------

The monitor counts ``clk_video`` edges in a 16-bit counter, converts the count to
Gray code in ``clk_video`` and passes it to ``clk_ref`` through a two-stage
``bvm_sync``. Every 250 ``clk_ref`` cycles (10 us at 25 MHz) it takes the
difference between two samples. The count is good when it is nonzero and

.. code-block:: text

   100 x |count - VIDEO_RATE| <= VIDEO_RATE

``video_healthy`` is high when the last count was good, and the video PLL lock and
the receiver lock pin, each through a two-stage ``bvm_sync``, are high. Program
VIDEO_RATE to 1485 at 148.5 MHz and 1484 at 148.35 MHz.

=================  ====  =====  ==============================================
Port               Dir   Width  Meaning
=================  ====  =====  ==============================================
clk_ref, rst_ref   in    1      25 MHz reference and the board reset
clk_video          in    1      clock under test
video_rate         in    16     VIDEO_RATE, quasi-static in ``clk_ref``
pll_video_lock     in    1      video PLL lock, asynchronous
vid_lock           in    1      receiver lock pin, asynchronous
video_healthy      out   1      level in ``clk_ref``, VIDEO_STATUS bit 8
window_count       out   16     last count, for debug
=================  ====  =====  ==============================================

The edge counter is reset from ``rst_ref`` through its own ``bvm_reset_sync`` and
never from ``rst_video``, because the video domain is held in reset until the
count is good. A stopped clock reads 0, and a clock 2% fast reads about 1515 against 1485.
The Gray code sampling is safe only while the routed skew across the 16 bits
stays below one ``clk_video`` period (6.7 ns), so this crossing belongs in the
crossing budget.

After ``rst_ref`` the first good count is available after two windows. A lock pin
that drops is seen within five ``clk_ref`` cycles. A wrong count is seen at the
end of the first window that lies wholly inside the fault, so within 20 us, and
it clears in the same time after the clock is right again.

Testing
-------

You run the unit test with ``make capture-test``. It lints both modules with
Verilator ``-Wall`` and runs a Verilator testbench in which the receiver model
(``tb/bfm/bt1120_rx.h``) drives ``bvm_capture`` and ``bvm_video_monitor``. The
model sends 240 x 240 frames in 276 x 252 clocks and two 336 x 244 frames in
372 x 256. The write port sees random back-pressure of one or two cycles, and the
testbench models the reset control with a 20 us hold. Every word and tag is
compared with the source image, and every abort, status pulse and counter pulse
is counted against the plan.

======================================================  ==========================
Case                                                    Expected
======================================================  ==========================
release from reset in mid-frame                         frame skipped
ten single-bit XYZ errors in EAV and SAV                frame kept
uncorrectable SAV, uncorrectable EAV                    cause 3
line 3 samples short, line 3 samples long               cause 1
two lines missing, one extra line, frame cut at 120     cause 2
timing codes lost for four lines, for one line          cause 4, cause 2
capture_enable low in mid-frame                         cause 10
write port held off for 40 cycles                       cause 7
video-domain reset, FIFO read-side reset                frame dropped, no marker
format change between frames                            frames kept
clock drifting by up to 0.4%                            frames kept, healthy
clock stopped, 2% fast, receiver lock, PLL lock         unhealthy, reset, restart
clock stopped with VIDEO_RATE 0                         unhealthy
======================================================  ==========================

After every error case the next whole frame must be captured. The bench also
plants protection-bit errors on the luma and on the chroma channel and counts
them, with the codes seen, the wrong-length lines and the discarded frames, over
windows that it opens and closes away from any timing code, and checks that a
chroma error never discards. It raises ``phase_step_notice`` in mid-frame and
expects that frame aborted with cause 11 and one status pulse, and the next frame
captured bit-exact. The bench drives the notice itself and does not move the
capture clock edge. ``make capture-selftest`` runs the testbench six more times
with a corrupted data bit, a lost tag, a wrong expected cause, a wrong
VIDEO_RATE, a wrong expected count and a notice that is never raised while its
discard is still expected, and fails
unless each run fails. ``make capture-full`` runs three 1920 x 1080 frames in 2200 x 1125
and expects all three whole, because at that size the reset ends inside the first
frame's vertical blanking.
