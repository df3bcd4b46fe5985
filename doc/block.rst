Block micro-architecture
========================

The block scores one pixel per ``clk_core`` cycle at scale 0. Pixels enter through the frame
control, which tracks the frame position and the frame barrier. Each scale (``bvm_scale``) holds a
scale pipeline, a score engine, four double-buffered contrast tables (one for each code step) and a
pooling unit. Scale 0 takes the pixels from the frame control, and scales 1 to 4 each take them
from a decimator stage (``bvm_decimator``) that halves the scale above. A record writer turns the
pooled results into records on the result port, and a register file holds the host registers,
their shadow copies and the commit logic.

The default build contains all five scales (``SCALES_BUILT = 5``). A smaller value leaves out the
coarsest scales with their decimator stages, and ``SCALE_ENABLE`` then reads 0 for them.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``bvm_frame_ctrl``
     - ``clk_core``
     - pixel port, frame position, counters, chain restart, barrier sequence
   * - ``bvm_decimator``
     - ``clk_scale[s]``, output on ``clk_scale[s+1]``
     - stage s to s+1: 4-tap filters, line buffer, output queue
   * - ``bvm_block_regs``
     - ``clk_core``
     - APB register file, shadow copies, commit, table access, copy and fill
   * - ``bvm_scale_pipe``
     - ``clk_scale[s]``
     - column-word store, column histograms, window vector, window range
   * - ``bvm_score_engine``
     - ``clk_scale[s]``
     - end-of-range rule for steps 1 to 4, range guard, Sobel mask, four weighted counts, maximum
   * - ``bvm_contrast_table``
     - ``clk_core``, engine reads on ``phase[s]``
     - one step table, two 1024 x 16 banks (``bvm_sram_2p``), four in each scale
   * - ``bvm_pool``
     - ``clk_scale[s]`` behind a clock gate
     - visibility histogram, percentile scan, block map, persistence counts
   * - ``bvm_record_writer``
     - ``clk_core``
     - map and frame records, record drop rule

Clocks and enables
------------------

``bvm_clock_divider`` makes the five scale clocks and their phases. Every register of scale s is
clocked by ``clk_scale[s]`` and is enabled by ``phase[s]``, and every SRAM enable of the scale is
qualified the same way. The pooling unit sits behind a ``bvm_clock_gate`` that is enabled from the
start of a frame to the end of its barrier, and its registers take the gate's enable as well. In
the FPGA wrapper view every clock is ``clk_core``, so the enables alone carry the function and both
views compute the same results. Scale 0 has ``phase[0] = 1``. The FPGA view of the divider
takes every phase from a flop (the phase of the next count, registered), because each phase
enables the registers of a whole scale across the die and a phase decoded after the counter
limited the block to 64 MHz out of context. The silicon view decodes the phases from its counter
for its clock gates.

Signals that cross between two clocks are qualified with the phase of the slower one. A
decimator stage hands each pixel to the next scale from a register on ``clk_scale[s+1]``, so the
pixel is held for one whole period of the slower clock. The record writer issues map reads on the
phase of the scale that it reads.

The contrast tables are the exception. Their RAMs are clocked by ``clk_core``, and the engine's
read enable is ``phase[s]`` with a valid centre. The read data holds until the next engine read,
which comes at the earliest one scale period later, so the engine register on ``clk_scale[s]``
takes it at its next edge. The register file, the fill after reset and the copy after a commit
then reach every table on every ``clk_core`` cycle, and the fill and the copy take the same
number of cycles in every build.

Decimator
---------

Each stage ``bvm_decimator #(STAGE = s)`` computes scale s + 1 from the pixel stream of scale s
with the arithmetic of the Specification (Decimation). It runs on ``clk_scale[s]`` with
``phase[s]`` as enable, except for its output register, which runs on ``clk_scale[s+1]`` with
``phase[s+1]``. It counts the input column and row itself and restarts at every first pixel, so a
discarded frame needs no clearing.

Output pixel (x, y) needs input columns 2x-1 to 2x+2 and rows 2y-1 to 2y+2. The stage forms the
output when the last of them arrives. That is input column 2x+2, or the last column when W_s is
even, and input row 2y+2, or the last row when H_s is even. At the left and top edges (column 2,
row 2) the first tap takes index 0 in place of -1. At an even width the last output column takes
taps c-2, c-1, c, c at the last input column c, and at an even height the last output row takes
rows r-2, r-1, r, r during the last input row r, which is input row H_s-1 used twice. The last
output row of every stage is therefore made while the last input row streams in, and the frame
needs no extra drain row at any scale. Heights that round down (H_s odd) use the regular rule,
because the last output row then ends at 2y+2 = H_s-1, and odd widths would do the same. A legal
width is a multiple of 48, so W_0 to W_3 are always even and the odd-width case never occurs.

.. list-table:: Decimator pipeline, edges of ``clk_scale[s]``
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - a
     - position counted, horizontal taps chosen from the last three codes and the new one
   * - 1
     - b
     - line buffer read at output column x, four products h[i] * P (10 x 8 bits)
   * - 2
     - c
     - ``hsum`` (20 bits) truncated to ``hmid = hsum >> 2`` (18 bits), line buffer data (rows
       r-1, r-2 and r-3) registered
   * - 3
     - d
     - line buffer written, vertical taps chosen, four products v[j] * hmid (18 x 8 bits)
   * - 4
     - e
     - ``vsum`` (28 bits)
   * - 5
     - queue
     - rounding, shift by ``sh`` and saturation at 1023, value written into the output queue
   * - next ``phase[s+1]`` edge
     - out
     - ``out_valid``, ``out_first`` and ``out_code`` to scale s+1 and to the next stage

Only output columns pass edge 0 with a valid bit, and only output rows pass edge 3, so scale s+1
receives one pixel for every two input pixels of an output row and none in the other rows. The
eight products are plain ``*``, which Yosys maps to eight ``MULT18X18D`` per stage.

Line buffer
~~~~~~~~~~~

The line buffer holds, for every output column, ``hmid`` of the three rows above the current
one in one 54-bit word (row r-1 in bits 53:36, r-2 in 35:18, r-3 in 17:0). It is a
``bvm_sram_1r1w`` of W_{s+1} words, 960 at stage 0. Each output column reads its word at edge 1
and writes back ``{hmid(r), r-1, r-2}`` at edge 3, in every input row. The next access to the same
column comes one row later, so the read and the write never meet on one address, and a
simulation check in the stage stops the simulation if they do. Rows 0 and 1 of a frame write the
word without using it, and row 2 uses rows 0 and 1 only, so the words left by the previous frame
are never read.

Storing ``hmid`` rather than raw codes departs from the architecture, which packs three rows of
10-bit codes into a 30-bit word per input column. With raw codes each output needs the horizontal
sum of four rows again, sixteen products instead of four, because ``hmid`` is truncated before
the vertical sum and the two filters cannot be swapped. The 54-bit words are half as many, take
one EBR more over the four stages (9 against 8) and keep the stage at eight multipliers.

Output queue
~~~~~~~~~~~~

The stage writes each output into a four-entry queue on ``clk_scale[s]`` and the output register
takes one entry on every ``phase[s+1]`` edge. Outputs arrive at most one per two input edges,
except at the end of a row of even width, where the last two output columns follow each other,
and between rows the first output comes three input edges after the last one. Four entries
therefore leave room to spare, and a simulation check stops the simulation if a fifth would be
written.

Scale pipeline
--------------

The pipeline has a fixed latency and no stall. A valid bit travels with each pixel, and every
delay line shifts only on a valid pixel. The edge column counts clock edges from the edge at
which the pixel port accepts the pixel, and an SRAM access in the table is the edge at which the
SRAM samples its address.

.. list-table:: Pipeline stages of scale 0
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - input
     - pixel accepted and registered by the frame control
   * - 1
     - s1
     - column and row counted
   * - 2
     - s2
     - both column stores read at column x
   * - 3
     - s3
     - read data registered
   * - 4
     - s4
     - new column word and column histogram registered
   * - 5
     - s5
     - column stores written, window vector updated, centre and 3 x 3 neighbourhood taken from the Sobel delay line, bin of v-4 formed
   * - 6
     - s6
     - counts of bins v-k and v+k (k = 1 to 4) read from the window vector, column minimum and maximum
   * - 7
     - s7
     - column range pushed into the range delay line, first half of the window range
   * - 8
     - s8
     - window minimum and maximum, output to the score engine
   * - 9
     - e2
     - v-k and v+k compared with the window range at 11 bits, range guard, Sobel column and row sums, the four contrast tables read at v
   * - 10
     - e3
     - counts outside the range zeroed, ``n_minus + n_plus`` of each step, gx, gy and the four weights registered
   * - 11
     - e4
     - four weighted counts (one multiplier each), gradient magnitude
   * - 12
     - e5
     - each weighted count rounded and saturated to 8 bits, mask decided
   * - 13
     - e6
     - larger of steps 1 and 2, larger of steps 3 and 4
   * - 14
     - out
     - largest of the four, mask applied, vis registered
   * - 15
     - p1
     - visibility histogram read, block accumulator updated
   * - 16
     - p2
     - histogram read data registered
   * - 17
     - p3
     - incremented count registered
   * - 18
     - 
     - histogram written

The column-word store holds 150 bits per column, the last 15 codes with the newest in bits 9:0.
Row 0 of a frame writes the new code into all 15 places, so the 15-input minimum and maximum over
the word are correct in rows 1 to 14 without a row mask. The Sobel rows y-6, y-7 and y-8 are
bits 89:60 of the new word. Because a centre is scored only from row 14 on, those rows always
belong to the frame.

The column histograms hold 32 bins of 4 bits. Row 0 writes a one-hot count, rows 1 to 14 add one
to the new code's bin, and from row 15 on the bin of the leaving code (bits 144:140 of the stored
word, row y-15) is also decremented.

Column store read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A column is read at edge 2 and written at edge 5, so the store loop is three cycles deep. The same
column is next read one row later, which is at least 240 pixel cycles later at the smallest legal
width, so the read always sees the written word. In a cycle where column x is read, the write in
progress belongs to the pixel that was read three cycles earlier. With gaps on the pixel port that
pixel lies one to three pixels back, in columns x-3 to x-1 or at the end of the previous row, and
never in column x, because a row holds at least 240 pixels. A read and a write of one address
therefore never meet in one cycle, and the wrappers' unknown read data for that case cannot occur.

A simulation check in ``bvm_scale_pipe``, left out of synthesis, stops the simulation if the two
ports of the column stores ever carry one address in one cycle. A similar check in ``bvm_pool``
covers the percentile scan, where the read and the clear of one bin must never meet.

Window
~~~~~~

The window vector holds 32 counts of 8 bits. At column 0 it is loaded with the new column
histogram, at columns 1 to 14 the new histogram is added, and from column 15 on the histogram of
column x-15 is also subtracted. That histogram comes from a 15-deep register delay line of column
histograms. The window range uses a second delay line that holds the minimum and maximum of the
last 14 columns. Early in a row both delay lines still hold data of the previous row. That data is
never used, because the histogram delay line is read from column 15 on and the range is used only
for centres, which start at column 14.

The engine needs the eight counts of bins ``(v-k) mod 32`` and ``(v+k) mod 32`` for k = 1 to 4, which
are nine consecutive bins without the centre. At edge 5 the pipeline registers the rotation
``r = (v - 4) mod 32``, and at edge 6 it rotates the window vector down by ``r`` in five stages of
two-way multiplexers, by 16, 8, 4, 2 and 1 bins. Each stage keeps only the bins that the later stages
can still reach (24, 16, 12, 10 and finally 8), so the eight reads cost 70 multiplexers per count bit
rather than the 248 of eight separate 32-way reads, with the same five levels of logic.

Score engine
------------

The engine scores a centre in six stages with the arithmetic of the Specification (Score engine).
At edge 9 it compares ``v - k`` and ``v + k`` with the window minimum and maximum for every step,
extended to 11 bits so that neither wraps (``v < mn + k`` and ``v + k > mx``), and it reads the
four step tables of its scale at address ``v``. At edge 10 a count whose code lies outside the range
is replaced by 0, and each step's ``n_minus + n_plus`` (9 bits) and weight are registered. Edge 11
forms the four products of up to 25 bits, one ``MULT18X18D`` each.

The largest product is not formed directly. Rounding (``+ 2048``, ``>> 12``) and saturation at 255
are monotonic, so the engine rounds and saturates each product at edge 12 and takes the maximum of
the four 8-bit levels over edges 13 and 14, which gives exactly
``min(255, (max(p[1..4]) + 2048) >> 12)`` with 8-bit comparators in place of 25-bit ones. The mask
(window span of 32 codes or more, or ``|gx| + |gy|`` above the scale's ``GRAD_THRESHOLD``) is decided
at edge 12 and applied at edge 14.

Pooling
-------

Visibility histogram
~~~~~~~~~~~~~~~~~~~~

The histogram has 256 bins of 24 bits in one ``bvm_sram_1r1w``. A scored centre reads its bin at
edge 15 and writes the incremented count at edge 18. The loop is three cycles deep, and
consecutive centres can hit the same bin in every cycle. The three writes that a read cannot see
are held in the stages p3, p4 and p5, and the newest one with a matching bin replaces the read
data.

.. list-table:: Histogram forwarding
   :header-rows: 1

   * - Earlier centre
     - Its write
     - Count taken from
   * - one cycle earlier
     - two cycles after this read
     - p3 (the count being written)
   * - two cycles earlier
     - one cycle after this read
     - p4
   * - three cycles earlier
     - the same cycle as this read (read data unknown)
     - p5
   * - four or more cycles earlier
     - before this read
     - RAM

The bin comparisons are made one stage early and registered, so the loop from the p3 count
through the selection and the 24-bit increment back to p3 contains no comparator.

Block map
~~~~~~~~~

A row of 30 block accumulators (8 bits each) takes the maximum vis of each block in the current
block row. When the first centre of the next block row arrives, or when the barrier starts, the
accumulators are copied into a 30-entry drain register and cleared. The drain register is then
written to the map RAM at ``{block row, block column}``, one block per cycle, as the 16-bit word
``{count, max_vis}``, and zeros are shifted in behind it. A drain takes ``nbx + 1`` cycles, one to
start and one for each block. Two drains are at least one block row of pixels apart, which is at
least 60 pixel cycles (four rows of 15 pixels at scale 4 of the smallest frame), so a drain of at
most 31 cycles has always ended before the next one starts.

At the barrier the unit writes the last block row (the flush) and then fills every block row that
no centre reached with max_vis 0. These are the rows below the flushed one and the rows above
``FIRST_ROW = 7 >> (6 - s)``, the first block row that can hold a centre. The fill starts at the
row after the flushed one, wraps from row ``nby - 1`` to row 0 and stops at ``FIRST_ROW``, one
drain for each row. Every entry of the map is therefore written in every scored frame, and the map
RAM is never cleared. At 1080p scale 4 fills rows 15, 16 and 0, scale 3 fills row 16, and the other
scales fill none. A discarded frame neither flushes nor fills.

Each write is preceded by a read of the same entry one cycle earlier, which returns the word of the
previous scored frame. While column c is written, column c + 1 is read, so the read and write
ports of the map RAM never carry one address in one cycle. In the cycle that starts a drain the
read address is column 0 of the row to be written. It is taken from registers (the accumulator row
or the fill row), so the start decision drives only the read enable. The record writer reads the
map through the same read port, but only after every pooling unit has finished its fill. A
simulation check in ``bvm_pool``, left out of synthesis, stops the simulation if a record read
meets a drain, if a drain reads the entry that it writes, or if a drain starts before the previous
one has ended.

Persistence count
~~~~~~~~~~~~~~~~~

The count beside max_vis follows the rule of the Specification (Persistence chain). The previous
count is bits 15:8 of the word read ahead of the write, or 0 when the pool's ``restart`` input is
set. An entry whose max_vis is below ``PERSIST_THRESHOLD`` is written with count 0, and any other
entry with the previous count plus one. A previous count of all ones is kept as it is, which gives
the saturation. With a threshold of 0 the comparison never holds, so every entry counts, the filled
rows included.

``restart`` is the frame's restart flag from the frame control. It changes only when a frame
starts, so every drain and fill of one frame, the barrier's included, treats the stored words
alike. When it is set the stored count is not used, so the random contents of the map RAM after
power-up never reach a record, because the first frame after a reset restarts its chain.

Percentile
~~~~~~~~~~

At the barrier the unit forms the ranks K and K2 of the Specification (Pooling) from its own count
of scored centres, on one 40-bit shift-and-add accumulator in two passes of 16 cycles. The first
pass multiplies by q and leaves K in a register, and the second multiplies by q2 and leaves K2 in
the accumulator. The unit then reads bins 255 down to 0, one per cycle, and adds each to a running
sum. Two comparators with their own found flags keep the first bin at which the sum reaches K (P)
and the first at which it reaches K2 (P2), so one scan finds both. Each bin is written to zero one
cycle after its read, so a read and a write never share an address. A discarded frame runs the
same scan only to clear the histogram. After reset the block runs this clearing scan once before
it accepts a frame. The scan ends long before the contrast table fill, so it never delays the first
frame.

Frame control and barrier
-------------------------

The frame control accepts pixels, counts the column and row, and checks the end of line against
the active ``FORMAT``. ``pix_ready`` follows these rules.

.. list-table:: pix_ready
   :header-rows: 1

   * - Transfer offered
     - State
     - pix_ready
   * - any
     - reset, or the table fill after reset
     - 0
   * - any
     - ``CONTROL.enable`` is 0
     - 1, a pixel is dropped
   * - pixel with ``pix_sof``
     - waiting for a frame, no commit armed
     - 1, the frame starts
   * - pixel with ``pix_sof``
     - any other state
     - 0
   * - pixel without ``pix_sof``, or ``pix_abort``
     - any state
     - 1

A pixel without ``pix_sof`` outside a frame is dropped and counted in ``DROPPED_PIXELS``. A
``pix_sof`` inside a frame holds ``pix_ready`` low, discards the frame and is accepted after the
barrier as the first pixel of the next frame. An abort transfer inside a frame discards the frame,
and outside a frame it has no effect. A wrong or missing end of line discards the frame and counts
it in ``FORMAT_ERRORS`` and ``DROPPED_FRAMES``. The pixel that carries the error belongs to the
discarded frame, and the pixels after it are dropped and counted until the next ``pix_sof``.

``CONTROL.enable`` resets to 1. While it is 0 the block takes every transfer, so the pixel FIFO
never backs up, and drops and counts every pixel, a ``pix_sof`` included. Clearing it inside a frame
discards the frame in the next cycle (``DROPPED_FRAMES`` + 1), and the barrier then runs as for any
other discard. A pixel taken in the same cycle as the ``CONTROL`` write still sees the old value.
An armed commit waits until a frame starts after ``enable`` is set again.

The frame control keeps a chain-break flag for the restart rule of the Specification (Persistence
chain). The flag is set by reset, by every discard (a format error or an abandoned frame), by the
commit swap and by a ``pix_sof`` dropped while ``CONTROL.enable`` is 0, and it is cleared by a
taken start. At a taken start the frame's restart flag (``frame_restart``) is loaded with the
chain-break flag or ``pix_restart`` and then holds until the next taken start. Every pooling unit
and the record writer read it. A start whose own pixel breaks the line format is discarded in the
cycle in which it is taken, so a set of the chain-break flag wins over the clear.

After the last pixel of a frame, or after a discard, the barrier runs these steps.

.. list-table:: Barrier sequence
   :header-rows: 1

   * - Step
     - Work
   * - drain
     - wait until no pixel is left in any scale
   * - flush
     - write the last block row to the map RAM (``nbx + 1`` cycles)
   * - fill
     - write every block row that no centre reached with max_vis 0 (``nbx + 1`` cycles a row)
   * - quantile
     - form K from N and q, then K2 from N and q2 (32 cycles)
   * - scan
     - find both percentiles and clear the histogram (256 reads)
   * - records
     - send the map record of every enabled scale, then the frame record
   * - release
     - clear the pooling state
   * - commit
     - swap the shadow registers and tables in the cycle before the ``pix_sof`` is accepted, when armed

The drain waits for every decimator stage, every scale pipeline, every score engine and every
pooling unit to be empty. Each pooling unit then runs these steps on its own phase, so scale 4
takes 16 core cycles per step and finishes last. A unit starts its flush and its quantile in the
same cycle, and its scan does not end before the last filled row has been written. Scale 4 flushes
one row and fills at most three at any legal frame, which takes at most 4 x 31 = 124 of its
cycles, fewer than the 32 + 256 of the quantile and the scan. Scale 4 therefore finishes about
``16 * (32 + 256)`` cycles after the drain whatever the map size. The record writer reads each map
entry on the phase of its scale, which costs ``nbx * nby * (1 + 2 + 4 + 8 + 16)`` cycles for the
five map records.

The smoke test measures the time from the last pixel to the next accepted ``pix_sof`` with
``res_ready`` high, no commit armed and every scale enabled.

.. list-table:: Barrier length, five scales
   :header-rows: 1

   * - Frame
     - Map size (every scale)
     - Cycles
     - Share of the frame's pixel cycles
   * - 240 x 240
     - 4 x 4
     - 5,651
     - 9.8%
   * - 1920 x 1080
     - 30 x 17
     - 20,961
     - 1.0%

At 1920 x 1080 the map reads account for 510 x 31 = 15,810 of the 20,961 cycles, and at
240 x 240 for 16 x 31 = 496 of the 5,651. The rest, 5,151 and 5,155 cycles, hardly depends on
the frame size. About 16 x 288 = 4,608 of it is the rank passes and the scan of scale 4, and the
drain, the record headers and the frame record make up the remainder. A
discarded frame skips the flush, the fill, the quantile and the records. Every result word waits on
``res_ready``, so a slow sink lengthens the records step, and an armed commit adds one cycle.

Record writer
-------------

The record writer sends the map records of the enabled scales and then the frame record, in the
layouts of the Specification (Result records). Each map entry is read on the phase of its scale
and sent as ``{16'b0, count, max_vis}``. Bit 5 of word 2 of every record is ``frame_restart``.

The frame record is 16 words long. Five multipliers weight P of every scale when the records
start, and their sum is registered as S. While S leaves as word 14, the same multipliers weight P2,
and S2 is registered one cycle later. Word 15 (S2) therefore follows word 14 after one idle cycle,
also with ``res_ready`` high.

Registers and commit
--------------------

Register accesses complete without wait states, because the read data and the response are
registered in the setup cycle. A ``CONTRAST_DATA`` write takes one wait state and a read two. A
read that meets the table copy after a commit waits for the copy to end (Interface, Block
registers, gives the cycles). A ``CONTRAST_DATA`` access during the table fill after reset
waits the same way, with ``PREADY`` low, until the fill has finished. Reads of shadowed registers
return the shadow copy.

The following choices are not fixed by the register map.

* ``CONTRAST_ADDR`` increments only on an access that completes without error.
* A table write with scale 5 or 6 in ``CONTRAST_ADDR``, or with a scale that is not built, is
  accepted and changes nothing. A read with scale 5, 6 or 7 returns the scale 0 entry, and a read
  from a scale that is not built returns 0.
* A ``CONTRAST_DATA`` write that is refused because a commit is pending completes at once with
  ``PSLVERR``, also during the table fill.
* A ``COMMIT`` write of 1 arms the commit also while the table copy of the previous one runs. The
  swap then waits for the copy to end.
* The active bank of every table toggles at each commit, and the copy reads the new active bank
  through port B while the engine reads it through port A.

``CONTRAST_ADDR`` bits [11:10] select the step table and bits [9:0] the entry. The register file
keeps the two fields as one 12-bit counter, so a run of ``CONTRAST_DATA`` accesses passes from
entry 1023 of one step to entry 0 of the next, and from step 4 back to step 1. A write enables
only the selected step table of the selected scale (of every scale with scale 7), and a read takes
port B of the selected table through a multiplexer over the built scales and the four steps.

The copy after a swap runs one index over all tables at once. Every step table of every scale
reads entry i of its new active bank and writes it into its shadow bank one cycle later, so the copy
reads for 1,024 cycles and writes its last entry in the 1,025th cycle after the swap whatever the
number of scales, as with one table.

Contrast table fill
~~~~~~~~~~~~~~~~~~~

Reset does not clear the contrast tables, because silicon RAM powers up with random contents. When
``rst`` is released the register file writes the default tables
``C[k][v] = floor(k * 594176 / (v + 256))`` into both banks of every step table of every built scale,
through port B of each bank. ``STATUS`` bit 10 reads 1 and ``pix_ready`` is low while the fill
runs.

The fill needs no divider. Each step k has its own stepped quotient, and the four run side by side.
Step k starts from ``C = C[k][0] = 2321 k`` with remainder 0 and keeps
``k * 594176 = C * (v + 256) + r`` exact at every step. Writing entry ``v`` moves to the next divisor
with ``r = r - C``. While ``r`` is negative, each cycle adds the divisor ``v + 257`` back and lowers
``C`` by one. An entry is written only when ``r`` is not negative, and ``r`` is then below the
divisor, because either it was already below the previous divisor or it has just had one divisor
added to a negative value. So every written ``C`` is the exact quotient. The remainder stays
within 15 bits (from ``-9284`` to ``1278``) and ``C`` within 14 bits. The model repeats the same
steps, and its unit test compares every entry with the formula and with ``tools/contrast_table.py``.

Each entry takes one write cycle plus one cycle for every step down of ``C``, so step k takes
``1024 + C[k][0] - C[k][1023]`` cycles.

.. list-table:: Fill length of each step table
   :header-rows: 1

   * - Step
     - ``C[k][0]``
     - ``C[k][1023]``
     - Cycles
   * - 1
     - 2,321
     - 464
     - 2,881
   * - 2
     - 4,642
     - 929
     - 4,737
   * - 3
     - 6,963
     - 1,393
     - 6,594
   * - 4
     - 9,284
     - 1,858
     - 8,450

A step whose quotient has finished stops writing, and the fill ends when step 4 ends, after 8,450
cycles (169 us at 50 MHz). The tables are clocked by ``clk_core``, so the fill writes the banks of
all scales at once and takes 8,450 cycles in the five-scale build as in any smaller one. The block
testbench and the smoke test both measure the 8,450 cycles from the release of ``rst`` to the first
cycle with ``pix_ready`` high.

Debug probe
-----------

``dbg_probe`` is registered one cycle behind the selected source. Selections other than those below
read 0. The window, engine and pooling selections show scale 0 only. Every field of selection 2
belongs to the centre whose vis is on the bus, because the engine delays the earlier fields to its
output stage. The step levels are ``min(255, (p[k] + 2048) >> 12)`` before the mask, so vis equals
the largest of them unless the centre is masked. The pooling states are 0 idle, 1
quantile, 2 scan and 3 done. The record writer states are 0 idle, 1 select, 2
map size, 3 map start, 4 map header, 5 map payload, 6 frame start, 7 frame record and 8 done.

.. list-table:: Probe selections
   :header-rows: 1

   * - PROBE_SELECT
     - Bits
     - Signal
   * - 0
     - 63:59
     - ``pix_valid``, ``pix_ready``, ``pix_sof``, ``pix_eol``, ``pix_abort``
   * - 0
     - 58:56
     - frame control state (0 waiting, 1 in frame, 2 drain, 3 finish, 4 records, 5 release)
   * - 0
     - 55:45, 44:34
     - column and row of the offered pixel
   * - 0
     - 33:24
     - ``pix_code``
   * - 0
     - 23:8, 2:0
     - frame number (low 16 bits), ``dbg_mark``
   * - 1
     - 63, 62
     - scale 0 stage s8 valid, centre scored
   * - 1
     - 61:51, 50:40
     - column and row of the pixel at s8
   * - 1
     - 39:30, 29:20
     - window minimum and maximum
   * - 1
     - 19:12, 11:4
     - counts of bins v-1 and v+1
   * - 2
     - 63, 62, 61:54
     - vis valid, masked, vis
   * - 2
     - 53:46, 45:38, 37:30, 29:22
     - level of steps 4, 3, 2 and 1
   * - 2
     - 21:9
     - gradient magnitude
   * - 2
     - 8:5, 4:1
     - count of v+k forced to 0, count of v-k forced to 0 (bit for k = 4 first)
   * - 2
     - 0
     - window spans 32 codes or more
   * - 3
     - 63:61, 60, 59, 58, 57
     - pooling state, done, map drain active, histogram write, percentile found
   * - 3
     - 56:49, 48:41, 40:33
     - histogram write bin, scan address, percentile
   * - 3
     - 32:24
     - low bits of the histogram write count
   * - 3
     - 23:20, 19:17, 16:13
     - record writer state, scale, word index
   * - 3
     - 12:8, 7:3
     - ``res_valid``, ``res_ready``, ``res_sor``, ``res_eor``, map read pending, dropped-map flags

Sizes
-----

.. list-table:: Block RAM of scale 0
   :header-rows: 1

   * - Store
     - Words x bits
     - EBR
   * - column words
     - 1920 x 150
     - 17 (2048 x 9 mode, 150 / 9 rounded up)
   * - column histograms
     - 1920 x 128
     - 15
   * - visibility histogram
     - 256 x 24
     - 1
   * - block map
     - 1024 x 16
     - 1
   * - contrast tables, four steps of two banks
     - 8 x 1024 x 16
     - 8

The window vector, the histogram delay line (15 x 128 bits), the Sobel delay line and the range
delay lines are registers, because the block has no memory outside the SRAM wrappers.

Scales 1 to 4 have the same stores with ``1920 >> s`` columns. Yosys maps the two column stores of
scale 1 to 17 EBR and those of scales 2 to 4 to 9 EBR each (the 512 x 36 mode).

.. list-table:: Block RAM of the decimator stages
   :header-rows: 1

   * - Stage
     - Line buffer, words x bits
     - EBR
   * - 0 to 1
     - 960 x 54
     - 3 (1024 x 18 mode)
   * - 1 to 2
     - 480 x 54
     - 2
   * - 2 to 3
     - 240 x 54
     - 2
   * - 3 to 4
     - 120 x 54
     - 2

The output queue of each stage (4 x 11 bits) maps to three ``TRELLIS_DPR16X4`` LUT RAMs. The whole
five-scale block uses 135 EBR and 59 multipliers: 32 in the decimators, four in each score engine
and seven in the record writer, five of which weight the percentiles and two form the map size
and the record length. A step table entry needs 14 bits for the default tables but 16 bits for
the tables that the host may load, so two step tables do not share one EBR.
