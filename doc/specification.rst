Banding-visibility block prototype: specification
==================================================

Design
------

The prototype scores a live 1080p60 luma feed for banding visibility. Video from a
1.8 V BT.1120 receiver is captured at 148.5 MHz, reduced to its luma samples and
stored in an SDR SDRAM. A speed bridge reads stored frames back and feeds them to
the banding-visibility block (the block) at one pixel per 50 MHz core clock. The
block builds a five-scale luma pyramid, counts how often the codes one to four steps
from each pixel's own code occur in a large window around it, weights each count by
a contrast table,
masks steep areas, and pools each frame into per-scale percentile scores, a frame
score and per-block maps. The results travel to the host over a 16-bit synchronous
USB FIFO bridge, which also carries the register bus and the trace buffer readout.

The block RTL is written once, in ASIC style, and is the silicon source. Everything
technology-specific inside it sits behind four wrappers (SRAM, clock gate, clock
divider and synchronizer), each with an FPGA view and a silicon view. Every result
of the block must match the fixed-point model in ``model/`` bit for bit, because the
prototype is how the arithmetic gets signed off.

This document gives the exact behaviour. The ports, registers and the host protocol
are in the Interface document. The units outside the block are specified in their
own documents: Video capture, SDRAM controller and speed bridge, Frame store
protocol, Host protocol, Resets and Clock crossings. The block's micro-architecture
is in Block micro-architecture.

Frame formats
-------------

The block and the capture unit accept progressive frames within these limits.

============  ==============================  ========================================================
Quantity      Range                           Reason
============  ==============================  ========================================================
Width W       240 to 1920, multiple of 48     scale 4 keeps a 15-pixel window, three samples per word
Height H      240 to 1080                     scale 4 keeps a 15-row window
Frame rate    60 Hz or 59.94 Hz               clk_video 148.5 MHz or 148.35 MHz
Luma code     10 bits, 0 to 1023
============  ==============================  ========================================================

Scale s (0 to 4) has width W_s = W >> s and height H_s = H >> s, so every halving
rounds down. At 1920 x 1080 the scales are 1920 x 1080, 960 x 540, 480 x 270,
240 x 135 and 120 x 67.

Internal word stream
--------------------

Captured luma travels through the capture FIFO, the SDRAM and the pixel FIFO as
36-bit words, a 4-bit tag beside 32 data bits. A pixel word holds three samples in
bits 29:0, the first (leftmost) in bits 9:0. A line of W samples is exactly W/3
words, and a 1080p frame is 691,200 words.

=====  ======================================  ===========================================
Tag    Meaning                                 Data
=====  ======================================  ===========================================
0x0    pixel word                              three samples
0x1    pixel word, first word of a frame       three samples
0x2    pixel word, last word of a line         three samples
0x3    pixel word, last word of the frame      three samples
0x4    frame information (pixel FIFO only)     attempt[31:24], restart[23], slot[20:16], frame number[15:0]
0x8    abort marker                            cause[7:0]
=====  ======================================  ===========================================

A frame is one tag-1 word, pixel words with a tag-2 word at each line end, and a
tag-3 word last. A tag-8 word cuts a frame short. In the pixel FIFO a tag-4 word
comes immediately before each tag-1 word. Any other tag is treated as an abort with
cause 0xFF.

================  =====  ==================================================
Abort cause       Code   Raised by
================  =====  ==================================================
line length       1      capture: active samples per line differ from W
line count        2      capture: active lines per frame differ from H
sync error        3      capture: uncorrectable timing reference or bad F/V sequence
sync time-out     4      capture: no EAV for two programmed line periods
clock unhealthy   5      video clock monitor
video reset       6      video-domain reset
FIFO overflow     7      capture FIFO full when a word must be written
SDRAM reset       8      SDRAM-domain reset
core reset        9      core-domain reset or pixel FIFO reset
mode change       10     host mode change in mid-frame
capture step      11     capture: a step of the ``clk_video`` phase during the frame
================  =====  ==================================================

The block
---------

Pixel port behaviour
~~~~~~~~~~~~~~~~~~~~

The block takes at most one pixel per clk_core cycle. A frame starts with a pixel
that has pix_sof set. The block checks every line end against the committed width:
pix_eol must be set on pixel W-1 of each line and on no other pixel. The frame ends
with the end of line H-1. The values of pix_tag and pix_restart are sampled with
pix_sof. pix_tag is carried into the frame's records, and pix_restart restarts the
frame's persistence chain (Persistence chain).

==========================================  ================================================
Event                                       Outcome
==========================================  ================================================
pixel before the first start of frame       dropped, DROPPED_PIXELS + 1
pixel after a frame's last pixel            dropped, DROPPED_PIXELS + 1
pix_sof inside a frame                      partial frame discarded, DROPPED_FRAMES + 1, new frame starts
pix_abort                                   partial frame discarded, DROPPED_FRAMES + 1
pix_eol at the wrong column or missin       frame discarded, FORMAT_ERRORS + 1, DROPPED_FRAMES + 1
pix_abort with no frame open                ignored
==========================================  ================================================

A discarded frame emits no record. The block then waits for the next pix_sof. The
pixel that breaks the line format is not counted in DROPPED_PIXELS.

Decimation
~~~~~~~~~~

Scale s + 1 is made from scale s (s = 0 to 3) by a separable 4-tap filter with
unsigned 8-bit coefficients h[0..3] and v[0..3] (default 1, 3, 3, 1) and a shift sh
(default 4). Sample indices are clamped into the image. For output (x, y):

.. code-block:: text

   hsum(r, x) = h[0]*P[r][c(2x-1)] + h[1]*P[r][c(2x)] + h[2]*P[r][c(2x+1)] + h[3]*P[r][c(2x+2)]
   hmid(r, x) = hsum(r, x) >> 2
   vsum(y, x) = v[0]*hmid(c(2y-1), x) + v[1]*hmid(c(2y), x) + v[2]*hmid(c(2y+1), x) + v[3]*hmid(c(2y+2), x)
   Q[y][x]    = min(1023, (vsum + round) >> sh),   round = 1 << (sh-1), or 0 when sh = 0

hsum needs 20 bits, hmid 18 bits and vsum 28 bits. The truncation in hmid keeps each
product within one 18 x 18 multiplier. With the default coefficients the filter has
unity gain.

Scale pipeline
~~~~~~~~~~~~~~

Every scale keeps two words per column. The column word holds the column's last 15
pixels. The column histogram holds 32 bins of 4 bits, and code c falls in bin
c mod 32. When pixel (x, y) arrives, column x is read, the new pixel is shifted into
its column word and its bin is incremented. Row 0 of a frame overwrites the column
histogram with a single count in the new pixel's bin, rows 1 to 14 add without
subtracting, and from row 15 on the bin of the pixel that leaves (row y - 15) is
decremented. Nothing is cleared between frames, and a column histogram holding
random contents (as silicon storage does at power-up) is correct again after row 0.

The window vector holds 32 counts of 8 bits for the current row. At column 0 it is
loaded with the updated column histogram of column 0. At columns 1 to 14 the column
histogram is added. From column 15 on the column histogram is added and the one from
15 columns back is subtracted. The window vector is never carried from one row to
the next, so a mismatch between it and its delay line (after a reset in mid-frame,
or random storage at power-up) lasts at most to the end of the row. For x >= 14 the
window vector is the histogram of the 15 x 15 window of rows max(0, y-14) to y and
columns x-14 to x. The smallest and largest code of the same window (mn and mx) are
tracked the same way, by a minimum and maximum over each column word and a sliding
minimum and maximum over 15 columns.

A pixel with x >= 14 and y >= 14 scores the window centre (cx, cy) = (x-7, y-7).
Centres cover columns 7 to W_s-8 and rows 7 to H_s-8, so each scale leaves a border
of 7 of its own pixels unscored. The scored count is N_s = (W_s - 14)(H_s - 14).

Score engine
~~~~~~~~~~~~

Let v be the centre code, w the window vector, mn and mx the window's smallest and
largest code, and C_s[k] the contrast table of scale s for a step of k codes. The
engine looks at steps of 1 to 4 codes on either side of the centre. All comparisons
with v - k and v + k are made at 11 bits, so v - k never wraps to a high code and
v + k never wraps to a low one.

.. code-block:: text

   for k = 1 to 4:
       n_minus[k] = 0 if v - k < mn, else w[(v-k) mod 32]
       n_plus[k]  = 0 if v + k > mx, else w[(v+k) mod 32]
       p[k]       = (n_minus[k] + n_plus[k]) * C_s[k][v]
   gx = (P[cy-1][cx+1] + 2 P[cy][cx+1] + P[cy+1][cx+1]) - (P[cy-1][cx-1] + 2 P[cy][cx-1] + P[cy+1][cx-1])
   gy = (P[cy+1][cx-1] + 2 P[cy+1][cx] + P[cy+1][cx+1]) - (P[cy-1][cx-1] + 2 P[cy-1][cx] + P[cy-1][cx+1])
   g  = |gx| + |gy|
   masked = (mx - mn >= 32) or (g > T_s)
   vis = 0 if masked, else min(255, (max(p[1], p[2], p[3], p[4]) + 2048) >> 12)

Steps up to 4 codes matter because most encoder output is 8-bit content carried in
10-bit codes, where one visible band is a step of 4 codes, and because coarsely
quantized 10-bit gradients step by 2 or 3 codes. The pixel's visibility is the
strongest of its four steps, not their sum, so a window that holds one band edge
scores the same whatever the other steps hold.

The folded bins are exact code counts only while the window spans fewer than 32
codes, so a window spanning 32 codes or more is masked (the window range guard).
Inside an unmasked window a bin can still alias one code outside the window's range:
with mn = 100 and mx = 131, bin 4 holds code 100 and would be read as the count of
code 132 for a centre at 131. Every code of the window lies within [mn, mx], so the
count of v - k or v + k is forced to zero when that code lies outside the range (the
end-of-range rule), and every count that remains is exact. The same rule covers the
ends of the code range. With v = 2 the codes v - 3 and v - 4 are negative at 11 bits
and lie below every mn, so a window holding codes 0, 1, 2 and 30 never reads bin 30
(the bin of code 1022 at 10 bits) as the count of v - 4. With v = 1021 the codes
1024 and 1025 lie above every mx. The model counts full 10-bit codes independently
and asserts that each of the eight counts it uses equals the exact count.

Each count is at most 224 and their sum fits 9 bits, the table entries are 16 bits
and each product p[k] fits 24 bits. The largest product is rounded by adding 2048
and shifting right by 12, and the result saturates at 255. g needs 13 bits (at most
8,184) and T_s is a 13-bit register per scale. Its default, 48, is three times the g
of a four-code step, so the edge of a single band is not taken for a steep gradient.

Default contrast tables
~~~~~~~~~~~~~~~~~~~~~~~

The default tables are the same in every scale:

.. code-block:: text

   C[k][v] = floor(k * 594176 / (v + 256)),   k = 1 to 4,   v = 0 to 1023

594,176 is 2,321 x 256, so C[k][0] = 2321 k exactly. The weight falls off as
1 / (v + 256), which weights a step in dark areas more than the same step in bright
ones, and grows in proportion to k. C[4][256] = 4642 maps a full neighbour count of
225 at a four-code step to a visibility of 255 at code 256. Every entry is at most
9,284, so none saturates. C[4][0] = 9284, C[4][1023] = 1858, C[1][0] = 2321 and
C[1][1023] = 464.

The rule behind the defaults is that a larger step at the same level never weighs
less than a smaller one, C[k+1][v] >= C[k][v] for every v. The block accepts any
table that the host loads. The host tool refuses a set of tables that breaks the
rule unless you ask it to load them anyway. ``tools/contrast_table.py`` prints the
default tables.

Pooling
~~~~~~~

Each scale builds a histogram of vis over the frame's scored centres (256 bins of 24
bits) and counts its masked centres M_s. After the scale's last row:

.. code-block:: text

   K_s = max(1, (N_s * q) >> 16)
   P_s = the largest t in 0..255 with (number of centres with vis >= t) >= K_s
   S   = sum over enabled scales of wt_s * P_s

q is the 16-bit PERCENTILE register (default 655, about the worst 1%) and wt_s the
8-bit SCALE_WEIGHT of scale s (default 1).

The same scan gives a second percentile from the 16-bit PERCENTILE2 register q2
(default 6554, about the worst 10%), and the frame gets a second score.

.. code-block:: text

   K2_s = max(1, (N_s * q2) >> 16)
   P2_s = the largest t in 0..255 with (number of centres with vis >= t) >= K2_s
   S2   = sum over enabled scales of wt_s * P2_s

A percentile is 0 when no t qualifies, which happens only when the scale has no
scored centre. S and S2 are 32-bit sums.

The block map of scale s divides the scale into blocks of B_s = 64 >> s of its own
pixels, which is 64 x 64 full-resolution pixels. It has nbx_s = ceil(W_s / B_s)
columns and nby_s = ceil(H_s / B_s) rows (30 x 17 at 1080p for every scale). Each
entry holds max_vis, the largest vis of the scored centres (cx, cy) with
(cx >> (6-s), cy >> (6-s)) = (bx, by), or 0 where the block has no scored centre,
and the block's persistence count.

Persistence chain
~~~~~~~~~~~~~~~~~

The persistence count of a block is the number of consecutive scored frames of one
chain, this frame included, in which the block's max_vis is at least T. T is the
8-bit PERSIST_THRESHOLD register (default 32), one value for every scale. For every
frame that is not discarded, every built scale and every block of its map:

.. code-block:: text

   prev  = 0 if the frame restarts the chain, else the block's count of the previous scored frame
   count = min(255, prev + 1) if max_vis >= T, else 0

With T = 0 every block counts every frame, so the count is the number of scored
frames since the chain restarted, held at 255. Every entry of every built scale is
written in every scored frame, blocks with no scored centre included, so no entry
keeps a count from an older frame. The counts are kept for scales that SCALE_ENABLE
leaves out of the records too. They are never seen, because enabling a scale takes a
commit, which restarts the chain.

A frame that the block takes restarts the chain, and every previous count is taken
as 0, when one of these events lies between the start of the previous frame that the
block took and its own start.

==============================================  ==========================================================
Event                                           Cycle of effect
==============================================  ==========================================================
block reset                                     the first frame taken after the reset
discarded frame, any cause                      the next frame taken after the discard
parameter commit applied                        the frame taken in the cycle after the swap
pix_sof dropped because CONTROL.enable is 0     the next frame taken, in the cycle after the drop or later
pix_restart set on the taken pix_sof            that frame
==============================================  ==========================================================

A discarded frame restarts the chain because the rows that it drained have already
overwritten counts in place. A dropped start restarts it because the frame that it
carried was never scored, and its pix_restart bit does not matter. A commit covers
every change of frame format and scale selection, because both are shadowed. A
record dropped for lack of room in the result FIFO does not restart the chain,
because its frame was scored. The speed bridge sets pix_restart on every frame that
does not follow the last frame that it delivered (Frame store protocol, Chain
restart). Every record of a frame that restarts its chain has flag bit 5 set.

In continuous mode the count is in scored frames, 20 a second, and in clip replay it
counts the slots of one pass.

Frame barrier and parameter commit
----------------------------------

After the last pixel of a frame the block drains every scale, writes the map rows
that no centre reached, finds both percentiles of every scale, emits the frame's
records and clears its pooling state. A pix_sof that arrives before this has
finished waits, with pix_ready low, until it has (the frame barrier). With five
scales the block's smoke test measures a barrier of 20,961 core cycles at 1080p,
1.0% of the frame's 2,073,600 pixel cycles (Block micro-architecture gives the
sequence). Most of it is the record writer reading each map entry on the phase of
its scale, and the two rank passes and the percentile scan of scale 4, which steps
once in 16 cycles. The map rows without a centre are written beside the rank passes
and the scan and end before them, so they add no cycles.

Parameters are written into shadow copies. A write of 1 to COMMIT arms a swap, which
is applied at the barrier in the cycle before the next pix_sof is taken: every
shadowed register and the contrast tables change at once and the generation counter
increments. Frame N is therefore scored entirely with the parameters of the
generation that its records name, even when frames follow each other without a gap,
as they do in clip replay. While a commit is pending, a write to a shadowed register
or to a contrast table is refused with PSLVERR and changes nothing. After the swap
the block copies every new active table (four steps in each scale) into its shadow
bank, so that the shadow bank never holds an older generation and the host can
change single entries of one step in one scale. The tables are copied side by side.
The copy reads one entry of every table in each of the 1,024 cycles after the swap
and writes it one cycle later, so it ends with the write in the 1,025th cycle after
the swap. COMMIT reads 1 until the copy has finished, and the Interface document
(Block registers) gives the cycles in which table accesses are refused or held.

Result records
--------------

The block sends, for every frame that is not discarded, one map record per enabled
scale in scale order and then one frame record. A record starts only if res_ready is
high and res_space is at least its length. Otherwise it is dropped, DROPPED_RECORDS
increments and, for a map record, the frame record's flag bit of that scale is set.
Once a record has started, every word waits for res_ready.

All records begin with the same header.

=====  ===========  ===========================================================
Word   Bits         Field
=====  ===========  ===========================================================
w0     31:24        0xB5
w0     23:20        record format version, 2
w0     19:16        type: 1 frame record, 2 map record
w0     15:12        scale (0 to 4), 0xF in a frame record
w0     11:0         length in words, header included
w1     31:0         frame number: frames started since block reset, from 0
w2     31:24        parameter generation
w2     23:16        recording attempt (from pix_tag)
w2     15:8         slot (from pix_tag)
w2     7:0          flags: bits 4:0, in a frame record, bit s set when the map record of scale s was
                    dropped. Bit 5, in every record, set when the frame restarts its persistence
                    chain. Bits 7:6 are 0
w3     31:16, 15:0  frame record: height, width. Map record: nby, nbx
=====  ===========  ===========================================================

The block copies pix_tag[7:0] into w2 bits 15:8 without looking at it. On the
FPGA, bits 12:8 carry the slot and bits 14:13 the hold number of a frame marked
for a hold in continuous mode, 0 for every other frame (Frame store protocol,
Held frames).

A map record carries nbx x nby entries in row-major order, each as
{16'b0, count[7:0], max_vis[7:0]}, so its length is 4 + nbx x nby (514 at 1080p).

A frame record is 16 words long. After the header come two words per scale,
{P_s[7:0], N_s[23:0]} and {P2_s[7:0], M_s[23:0]}, zero for a scale that is disabled,
and then the frame scores S and S2.

Modes, errors and resets
------------------------

The modes (idle, continuous, clip record and clip replay), the slot rules and every
transition between them are specified in Frame store protocol. The resets of each
clock domain alone, in mid-traffic and in the first cycle after they end, are
specified in Resets. The summary below gives what the host sees.

================================  ==================================================================
Event                             Outcome
================================  ==================================================================
lost video clock, pulled cable    frame in progress aborted, slot freed, VIDEO_STATUS flag and VIDEO_ABORTS set; capture resumes on the next whole frame
video-domain reset                the same, with cause 6
SDRAM-domain reset                SDRAM re-initialized, every slot invalid (a recorded clip too); the reader resumes at the next stored frame
core-domain reset                 the block abandons its frame and any record in progress; the result FIFO rewinds to the last whole record, so the host sees only whole records and a gap in the sequence; the reader restarts at the next frame start
================================  ==================================================================

None of these needs any action from the host to resume. A host core reset does not
reset the FPGA registers, so the mode and the formats survive it.

Departures from the architecture
--------------------------------

The architecture left the exact arithmetic to this document. Where the design now
differs from it, the reason is given below.

=========================================  ==================================================================
Change                                     Reason
=========================================  ==================================================================
A parameter commit is applied at the       A swap carried with the frame-start marker through each scale would
frame barrier, with pix_ready held low     let a scale finish frame N with the parameters of frame N + 1 when
until the previous frame has emitted its   frames follow without a gap (clip replay). Holding the next frame for
records                                    the barrier costs 20,961 core cycles at 1080p with five scales (block
                                           smoke test), and pixel cycles plus barrier still take only 84% of the
                                           2,500,000 cycles between every third frame.
The window vector is reloaded at column 0  A window vector carried across rows never recovers from a mismatch
of every row                               with its delay line, after a reset in mid-frame or from random
                                           storage at power-up.
The counts of v - k and v + k are forced   Inside a window spanning 31 codes a bin can still alias a code just
to zero outside the window's range, at     outside the window (Score engine).
11 bits
pix_tag on the pixel port                  The records must name the recording attempt and the slot, which only
                                           the speed bridge knows.
The restart flag is set in the map         A host that keeps only the map records must still see that the counts
records of a restarted frame too           in them start again.
The block fills both banks of its four     Reset does not clear storage, and silicon RAM powers up random, so a
step tables with the default tables        block that resumes without host action needs defined tables in every
after every reset                          bank, and the FPGA and silicon views must agree.
A core-domain reset returns every block    The block has one reset. The FPGA registers (mode, formats) survive a
register to its reset value                core reset, but block parameters other than the defaults must be
                                           loaded again by the host.
The result FIFO stores a frame word        The sequence number is given as a record enters the FIFO, so that a
(0xA55A, sequence) ahead of each record    record cut by a core reset leaves a gap that the host sees.
The decimator line buffers hold three      The horizontal sum is truncated before the vertical sum, so raw codes
rows of the truncated horizontal sum       would need sixteen horizontal products for each output instead of four.
(18 bits) per output column                Each stage uses 8 multipliers and 3, 2, 2 and 2 block RAMs, against
                                           4, 2, 1 and 1 in the architecture.
The contrast tables run on clk_core with   On the scale clock the fill after reset and the copy after a commit would
each scale's phase as the read enable      wait for the slowest phase and take up to 16 times longer in one build
                                           than in another.
clk_ref comes from the system PLL on a     On general routing from the oscillator pin it gave hold violations
global network                             that a placement region did not cure (Clock plan, The reference
                                           clock).
Two pipeline stages between the capture    The capture unit is kept beside the video pins on the left edge, and
unit and the capture FIFO                  the capture FIFO beside the SDRAM logic, so the path across the die
                                           needs flops at both ends.
=========================================  ==================================================================
