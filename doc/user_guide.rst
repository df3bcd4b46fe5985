User guide
==========

You run the prototype from a host computer over the USB link. The FPGA captures
the 1080p60 feed, stores frames in the SDRAM and feeds every third frame (in
continuous mode) or a recorded clip (in clip mode) to the banding-visibility block.
The block sends one map record per scale and one frame record for every frame it
scores. Everything you do goes through the registers of the Interface document and
the result stream, and the host tool ``bvm_host`` gives you both from a shell or
from Python.

Host tool
---------

``bvm_host`` is a Python 3 package in ``host/`` that uses the standard library
only. You run it from that folder (or put the folder on ``PYTHONPATH``) with no
installation step. It speaks version 2 of the Host protocol: it encodes commands
with their check words, checks every response against the command that caused it,
resends a register command whose response was lost, reads and acknowledges the
result stream with its sequence check, decodes records, loads and reads back
contrast tables, reads the trace buffer, reads recorded clips back, runs the clip
sign-off and runs continuous sessions with held frames for as long as you let them.

Each run of the tool opens the link afresh. It reads PROTOCOL_VERSION (0x803C) with
REG_READ_REPEAT and refuses a device whose version is not 2, so a bitstream of
release 2.2 or older is refused with a one-line message, and then reads FPGA_ID
(Host protocol, Opening the link). Its first tag is drawn at random.

The FT600 vendor driver is not available on this machine, so the tool has no
working FT600 transport. It talks through two files or named pipes instead, one for
words to the FPGA (``--write``) and one for words from it (``--read``), with the low
byte of each 16-bit word first. A relay program on a machine with the driver, or a
simulation, sits at the other end. ``--ft600`` exists only to say that the driver
is missing. ``--timeout`` sets how long the tool waits for each response (default
1 s), and ``--attempts`` how many times it sends a register command, or probes the
link in a resync, before it gives up (default 10).

The examples below set the link once:

.. code-block:: text

   cd host
   LINK="--write to_device --read from_device"
   python3 -m bvm_host $LINK COMMAND ...

==========================================================================  ====================================================================
Command                                                                     Does
==========================================================================  ====================================================================
``read ADDRESS``                                                            one REG_READ, prints the value
``write ADDRESS VALUE``                                                     one REG_WRITE, echoes it
``repeat ADDRESS COUNT``                                                    REG_READ_REPEAT, one value a line
``results [--count N] [--max-words N] [--idle-reads N]``                    reads and prints records, then the record count and sequence gaps
``contrast [--scale S] [--step K] [--file F] [--no-commit] [--any-order]``  loads contrast tables into the shadow bank and arms the commit
``contrast-read [--scale S] [--step K] [--output F]``                       reads shadow contrast tables back in the table file format
``trace ADDRESS SAMPLES``                                                   reads 72-bit trace samples from a data port, three words each
``resync [--attempts N]``                                                   after a link loss or a board reset, opens the link afresh
``decode FILE``                                                             decodes a file of 32-bit record words without a device
``clip-read SLOT OFFSET COUNT [--output F] [--retries N]``                  reads words of a recorded clip slot back with CLIP_READ
``input-crc``                                                               reads the input CRC table of the 20 clip slots
``signoff FOLDER [--passes N] [--calibration F] [--model M] ...``           records a clip and compares the replay's records with the model
``session FOLDER [--duration S] [--hold-every N] ...``                      runs continuous mode for a time or until stopped, holds frames and compares their records with the model
``replay FOLDER [SLOT] [--pass P] [--model-only]``                          scores one frame of a sign-off folder, or a kept held frame, again without a device
==========================================================================  ====================================================================

Numbers are decimal, or hex with a ``0x`` prefix. The tool exits with status 0 on
success, 1 with a one-line message starting ``bvm_host:`` on a protocol, transport,
register, file or table error, and 2 on a usage error.

The sessions in this guide were run against ``SimBridge``, the protocol-level
stand-in for the bridge, register bus and result FIFO in ``host/tests``, with the
trace buffer stand-in of the trace tests and plain storage added for the registers
that ``SimBridge`` does not model. Their command lines and output are as the tool
printed them, with long output cut at ``...``. A value read from a status or counter
register in those sessions is only what the stand-in was given, so it is marked as an
illustration.

Bring-up
--------

Release the board reset (``btn_rst_n``). Every domain then leaves reset, the
SDRAM is initialized, and the block fills its contrast tables with the defaults.
The LEDs show the state without the host.

=======  ===================================================================
LED      Lit or blinking
=======  ===================================================================
led[0]   blinks (toggles every 2\ :sup:`25` ``clk_core`` cycles, 0.67 s) while ``clk_core`` runs
led[1]   the video clock is healthy (VIDEO_STATUS bit 8)
led[2]   STORE_STATUS bit 0, lit in continuous mode and in clip replay
led[3]   toggles with every captured frame, so it looks half lit while video arrives
=======  ===================================================================

Then check the link and the IDs, and that the SDRAM is initialized and the video
healthy:

.. code-block:: text

   $ python3 -m bvm_host $LINK read 0x8000
   0x8000: 0x42564d46
   $ python3 -m bvm_host $LINK read 0x0000
   0x0000: 0x42564d01
   $ python3 -m bvm_host $LINK read 0x8030
   0x8030: 0x00000008
   $ python3 -m bvm_host $LINK read 0x8018
   0x8018: 0x00000100

FPGA_ID and BLOCK_ID are fixed. DOMAIN_STATUS (0x8030) and VIDEO_STATUS (0x8018)
are illustrations: 0x8 says that no domain is in reset and the SDRAM is
initialized, and 0x100 that the video is healthy with no sticky error.

The reset values of VIDEO_FORMAT, VIDEO_TIMING, VIDEO_RATE and the block's FORMAT
describe 1080p60, so a 1080p60 feed needs no format writes. For another active
size within the Specification's frame formats, write VIDEO_FORMAT as the Video
capture document describes, write the block's FORMAT with the same value, write 1
to COMMIT, and let a frame pass so that the block takes it.

Board bring-up: memory test and calibration
-------------------------------------------

Every I/O timing budget of the prototype rests on assumed figures for the video
receiver, the SDRAM and the FT600 (I/O timing). On a new board you therefore test
the SDRAM and find the capture and SDRAM clock phases from the host before you
score anything. Both clocks can be stepped at run time, one VCO phase a step:
``clk_video`` in 32 steps of about 210 ps over its period and ``clk_sdram_pin`` in
48 steps of about 156 ps (Clock and reset plan, Run-time clock phases). Offsets are
counted from the build-time phases, so offset 0 is the image as built.

Memory test
~~~~~~~~~~~

``memtest`` puts the frame store in the memory test mode, runs the engine and
prints its report. Entering the mode loses a recorded clip and any held frame, and
the engine starts only after the frame store has ended its transfers.

.. code-block:: text

   $ python3 -m bvm_host $LINK memtest --tests all --base 0 --count 16777216
   memtest: pass, tests 0xf, range 0x000000 + 16777216 words, 0 errors, 0.7 s

=====================  ======================================================================
Option                 Does
=====================  ======================================================================
``--tests LIST``       any of ``dq``, ``address``, ``dqm``, ``random``, comma separated, or ``all`` (the default)
``--base N``           first word address of the pseudo-random range (default 0)
``--count N``          words of the pseudo-random range, at most 16,777,216 (default the whole array)
``--seed N``           seed of the pseudo-random sequence
``--keep-mode``        stay in the memory test mode afterwards
=====================  ======================================================================

The DQ walks write a walking one and a walking zero over the 32 DQ lines in each
bank, the address walk sets one address bit at a time over an inverted background,
the DQM test writes each byte lane alone, and the random test fills the range from
the seed, checks it, and repeats with the complement. On a failure the report names
the failing DQ lanes, the address bits that the address walk found failing
(``BA0``, ``A3 (row)`` and so on) and the DQM lanes, with the first failing address,
the data expected and the data read. The word address is {bank, row, column}, so
bits 23:22 are the bank, 21:9 the row and 8:0 the column. A line stuck at 0 or 1
shows one lane, two shorted lines show both, and a single bad cell shows as one
error in the random test only. A failing DQ line also fails the DQM test of its
byte, so the tool names a DQM lane alone only when the DQ walks pass on its byte.
A DQM line stuck high blanks its whole byte, which the tool reports as a whole
byte failing, that DQM line or all eight DQ lines of the byte. The tool exits with status 1 on a failing run.

Calibration
~~~~~~~~~~~

``calibrate`` finds both phases and writes a calibration file. Connect the video
source first, because the capture phase is judged on the running feed.

.. code-block:: text

   $ python3 -m bvm_host $LINK calibrate --output board7.json
   calibrate: memory test mode
   calibrate: clk_sdram_pin step  0 fail errors 32 DQ 0xffffffff
   ...
   calibrate: clk_sdram_pin window 11 steps from 15, chosen step 20
   calibrate: memtest: pass, tests 0x8, range 0x000000 + 16777216 words, 0 errors, 0.7 s
   calibrate: clk_video step  0 pass luma errors 0 chroma errors 0 codes 4500
   ...
   calibrate: clk_video window 14 steps from 25, chosen step 0
   calibrate: pass, table written to board7.json

The lines above are an illustration of the format. The SDRAM sweep runs in the
memory test mode. At each of the 48 steps it runs the DQ walks, the address walk,
the DQM test and a short random check of 4,096 words in every bank, and records
pass with the failing lanes. It takes the widest run of passing steps, counted round
the period, and chooses its centre. If that run is narrower than
``--min-sdram-width`` steps (default 4) it restores the build-time phases and fails.
It then tests the whole array at the chosen step (``--full-count`` sets a smaller
range, and ``--full-wait`` how long to wait for it, default 600 s). The video sweep runs in idle mode. At each of the 32 steps it opens the code
counters, waits for the timing codes of at least two frames (``--frames``), and
passes the step when no timing code failed its protection bits on either channel,
no line had the wrong length, and both channels saw the timing codes of those
frames, within two of each other. A step at which capture finds too few codes
fails after ``--code-wait`` seconds (default 1). It chooses the centre of the
widest error-free run in the same way, with ``--min-video-width`` (default 4).
Of two windows of one width the one that starts first after step 0 is taken. A
full-array test that fails also fails the calibration and restores the
build-time phases.

The memory test engine precharges every bank and loads the SDRAM's mode register
at the start of every run, so a step that corrupts a command and loads a wrong mode
register does not spoil the steps after it.

The calibration file is JSON with ``"format": "bvm-calibration"`` and
``"version": 1``, ``"passed"``, ``"fpga_id"`` and ``"protocol"``. Its objects
``"sdram"`` and ``"video"`` hold ``"table"`` (one entry a step with ``"step"``,
``"pass"`` and the lanes or counts of that step), ``"start"`` and ``"width"`` of
the widest window, ``"minimum"`` and ``"chosen"``, and ``"full_array"`` holds the
report of the full-array test. Only a file whose calibration passed
can be applied.

Applying a calibration
~~~~~~~~~~~~~~~~~~~~~~

The phases survive a board reset but not a new configuration of the device. Apply
the file after every configuration, or let ``session`` and ``signoff`` do it with
``--calibration FILE`` before they start. You can also set a phase by hand in idle
mode, for example ``write 0x8204 20``, and read the register until the target and
the applied offset both read 20 with busy clear.

What calibration settles and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweeps measure the width and position of the passing windows on your board,
which replaces the assumed receiver and SDRAM figures of the I/O timing budgets
at the temperature and supply of the bench. They do not measure the FT600
interface, which has no run-time phase, and a window measured at one temperature
can move at another, so re-run ``calibrate`` when the conditions change and keep
the margins in mind: a window of only a few steps leaves little room.

Continuous mode
---------------

Write 1 to MODE. Every third frame is stored and scored, and FRAMES_READ counts
the frames delivered to the block:

.. code-block:: text

   $ python3 -m bvm_host $LINK write 0x8004 1
   0x8004 <- 0x00000001
   $ python3 -m bvm_host $LINK repeat 0x8028 3
   0x0000019a
   0x0000019a
   0x0000019a

The FRAMES_READ values are an illustration. Write 0 to MODE to stop.

Reading results
---------------

``results`` sends RESULT_READ commands and prints every record that arrives, then
a line with the number of records and sequence gaps. It stops after
``--idle-reads`` reads in a row (default 1) bring no record, or once ``--count``
records have arrived. One read can bring several records, and all of them are
printed, so ``--count 6`` can print more than six. ``--max-words`` is the word
budget of each RESULT_READ (default 65,535), and the tool refuses a budget below
4,096, the least that the Host protocol allows for polling (Acknowledgement delay).

The result FIFO keeps every record until a RESULT_READ acknowledges it, and every
RESULT_READ acknowledges the last record that the tool received whole. A response
that the link cuts therefore loses nothing, because the records after the cut come
again in the next read. A record that comes twice is dropped by its sequence number
and counted as a copy on the count line. Before it exits, ``results`` sends one more
RESULT_READ with room for no record, which frees the records that it printed, so
the next command does not receive them again. A sequence gap means that a core
reset cut a record in the block. The tool takes a new board epoch from the e word
of the responses as a board reset and starts its sequence check again (Host
protocol, Acknowledged result stream). Because the e word has no check word of its
own, the tool takes a new epoch only when two responses in a row carry it, and the
first read of every run is sent twice for the same reason.

The block writes records in format version 2 (RECORD_VERSION reads 2). A map
record prints two grids in the block layout, first the block maximum of ``vis``
(max_vis) for each 64 x 64 block and then its persistence count. A frame record
prints, for each scale, the two percentiles P and P2 and the scored and masked
centres, and then the frame scores S and S2 (``score`` and ``score2``). The word
``restarted`` at the end of a record's first line means that the frame restarted
its persistence chain, so every count in it is 0 or 1. The session below read the
records that the C++ model wrote for the ``bands4`` case (240 x 240, bands four
codes apart), after they had been queued in the stand-in with sequence numbers
from 100:

.. code-block:: text

   $ python3 -m bvm_host $LINK results
   sequence 100: map record scale 0: frame 0, generation 1, attempt 0, slot 0, length 20, restarted
     blocks 4 x 4, max_vis then count
     190 188 186 183
     190 188 186 183
     190 188 186 183
     190 188 186 183
       1   1   1   1
       1   1   1   1
       1   1   1   1
       1   1   1   1
   sequence 101: map record scale 1: frame 0, generation 1, attempt 0, slot 0, length 20, restarted
   ...
   sequence 105: frame record: frame 0, generation 1, attempt 0, slot 0, length 16, restarted
     size 240 x 240, dropped maps 0x0
     scale 0: P 188, P2 106, scored 51076, masked 0
     scale 1: P 161, P2 134, scored 11236, masked 0
     scale 2: P 163, P2 159, scored 2116, masked 0
     scale 3: P 161, P2 161, scored 256, masked 0
     scale 4: P 60, P2 60, scored 1, masked 0
     score 733, score2 620
   6 records, 0 sequence gaps
   $ python3 -m bvm_host $LINK results
   0 records, 0 sequence gaps

The tool also reads version 1 records, which release 1.x bitstreams send. It prints
them as before, with P, the centres and S only. A record of any other version stops
``results`` and ``decode`` with a one-line error that names the version found,
after the records that came before it have been printed (see `Errors`_).

The sequence check runs within one ``results`` command, so keep one command
running (or use the library) when you need to see gaps across a long capture.

``decode`` reads a file of 32-bit little-endian record words, such as ``bvm_model
-o`` writes, and prints the records without a device. You can compare its output
line for line with the model's ``--dump``:

.. code-block:: text

   $ python3 -m bvm_host decode bands4.bin
   map record scale 0: frame 0, generation 1, attempt 0, slot 0, length 20, restarted
     blocks 4 x 4, max_vis then count
     190 188 186 183
   ...
   18 records

Clip record and replay
----------------------

Clip record stores 20 consecutive frames in slots 0 to 19 and replays them while
it records. MODE[1:0] = 2 selects it, and MODE[15:8] is the number of replay
passes (0 replays without end). Every record names the recording attempt and the
slot, so you can tell which frame of which recording a score belongs to. Once the
clip is complete, MODE[1:0] = 3 replays it without recording (here with a count of
0, without end):

.. code-block:: text

   $ python3 -m bvm_host $LINK write 0x8004 0x0302
   0x8004 <- 0x00000302
   $ python3 -m bvm_host $LINK read 0x802c
   0x802c: 0x00f40126
   $ python3 -m bvm_host $LINK write 0x8004 0x0003
   0x8004 <- 0x00000003

The STORE_STATUS value is an illustration. It reads as mode 2 in force, clip
complete, the reader holding a slot, attempt 1, 20 slots recorded and slot 7 next
to replay (Frame store protocol, Status). An abort during the recording starts a
new attempt from slot 0, so a complete clip always holds 20 frames in a row.
Leaving clip record before the clip is complete empties it, and an SDRAM-domain
reset loses it.

Clip read-back and sign-off
---------------------------

The sign-off checks the block's arithmetic on real content. It records a clip,
collects the records of its replay, reads the 20 frames back over the USB link and
runs the C++ model on exactly those frames, with the parameters that scored them.
Every record must equal the model's bit for bit. A read-back is a second read of
each slot, so it shows nothing about the read that fed the block. The unpacker
therefore keeps a CRC-32 of the words that it passed to the block for every clip
slot, and the sign-off compares each read-back frame with that table before it
compares records. A frame whose CRC differs is reported as an input mismatch,
apart from an arithmetic mismatch, where the input agrees and a record does not.

Before you start, set the format and the block parameters, let a frame pass the
barrier so that COMMIT reads 0, and write no block register until the sign-off has
ended. The tool runs ``bvm_model`` from ``build/model`` (``make model-tools``), or
from ``$BVM_MODEL_BUILD`` or ``--model``. ``signoff FOLDER`` then goes through
these steps:

#. It checks BLOCK_ID, RECORD_VERSION (2), DOMAIN_STATUS and COMMIT, and reads the
   block registers and the shadow contrast tables of every scale.
#. It writes 1 to COMMIT. A register read returns the shadow value, and no
   register shows the value in force, so the commit makes the values read the
   ones in force from the next frame. The records of the clip then carry a new
   generation. Give ``--no-commit`` to leave COMMIT alone, and the sign-off then
   relies on no shadow register having been written since the last commit.
#. It drops the records that wait in the result FIFO and writes MODE = 2 with
   ``--passes`` (default 1) as the replay count. In clip record already, it
   writes MODE = 0 first, so that a new attempt starts.
#. It reads records and STORE_STATUS until a new attempt is complete and its
   replay has finished, and then until the records of every pass are in. Each
   stage may take ``--wait`` seconds (default 120).
#. It reads the input CRC table and then slots 0 to 19, W/3 x H words each from
   offset 0.
#. It reads the parameters again. They must not have changed, and every record
   must carry the generation that STATUS[7:0] reads.
#. It runs the model on each pass, frames in slot order, and compares every
   record.

The session below is the sign-off of ``make top-test-signoff``, run through the
pipe transport of the top-level testbench on the design's RTL, with 240 x 240
frames (``tb/top/run_signoff.sh`` starts the testbench and the tool side by side).
The STORE_STATUS lines that the tool prints while it waits are shortened:

.. code-block:: text

   $ python3 -m bvm_host --write to_device --read to_host --timeout 120 signoff signoff \
         --model build/model/bvm_model --wait 1500 --poll 0.2
   signoff: reading the block parameters and contrast tables
   signoff: COMMIT <- 1, so that the parameters read are the ones in force from the next frame
   signoff: dropped 18 records queued before the recording
   signoff: MODE <- 0x0102, clip record with 1 replay pass
   signoff: STORE_STATUS 0x00000122: mode 2, clip not complete, replay running, attempt 1, 0 slots recorded, 0 passes
   ...
   signoff: STORE_STATUS 0x00f40126: mode 2, clip complete, replay running, attempt 1, 20 slots recorded, 0 passes
   ...
   signoff: clip of attempt 1 complete, 1 pass replayed
   signoff: 126 records read, 1 complete pass of attempt 1
   signoff: slot  0: 19200 words read back, CRC-32 0xd4e36e7e
   signoff: slot  1: 19200 words read back, CRC-32 0x91d82ab9
   ...
   signoff: slot 19: 19200 words read back, CRC-32 0xe4e507d6
   signoff: running the model on pass 1 of 1
   pass  slot       frame  input         records  verdict
      1     0           5  agrees        agree    agree
      1     1           6  agrees        agree    agree
   ...
      1    19          24  agrees        agree    agree
   read-back: 384000 words in 10.501 s, 36567 words/s (771840 USB words), clk_usb cycles not known to this transport
   verdicts: agree 20
   20 passed, 0 failed

The words per second are those of the simulation. The testbench prints the
``clk_usb`` cycles of every answer itself, because a pipe cannot carry them. The
second run of ``make top-test-signoff`` corrupts bit 0 of word 1000 of slot 7 on
the block reader's reads only, and the same sign-off then ends:

.. code-block:: text

      1     7          12  differs       differ   input mismatch (input CRC 0x37e73ef2, read-back CRC 0xe701342d; map record of scale 0, word 5: 0x00000849, the model gives 0x00000823)
   ...
   verdicts: agree 19, input mismatch 1
   19 passed, 1 failed

A cut answer is taken up where it stopped. Against the ``SimBridge`` stand-in of
the host tests, with the answer for slot 0 cut after 2,000 words as a link loss
does, the tool kept the first chunk, which had passed its check, ran ``resync``
and asked again from offset 512, and printed
``slot  0: 19200 words read back, CRC-32 0x07bc26b7, 1 cut and 2 commands``.

The command exits with status 0 only when every slot of every pass agrees and
every step could run. A step that could not run is listed on a line starting
``could not check:`` and counts as failed. The verdicts are these:

============================  ===================================================================================
Verdict                       Meaning
============================  ===================================================================================
agree                         every record equals the model's, and the frame's CRC-32 equals its input CRC entry
agree with carried counts     the records equal the model's except for persistence counts, and those follow the
                              count rule from the block's own maps of the frame before. This is accepted only in
                              the chain of an earlier slot that did not agree, whose maps the counts carry
input mismatch                the CRC-32 of the read-back frame differs from the input CRC entry, so the block was
                              given other words than the store now holds
arithmetic mismatch           the input agrees and a record differs. The detail names the first word that differs
not checked                   the records agree, but the input CRC entry is not valid or names another attempt,
                              or the block dropped map records of the frame for lack of result space
mismatch, input not checked   a record differs, and the input CRC entry is not valid or names another attempt,
                              or the pass is not the last one
============================  ===================================================================================

The input CRC table keeps the last frame passed to the block from each slot, so
it describes the last replay pass only. With ``--passes`` above 1 the earlier
passes are compared with the model without an input check, and a pass that
agrees counts as agreement.

The model numbers its frames from 0 and counts its own commits, so the tool
gives ``bvm_model`` the frame number, generation, attempt, slot and restart flag
of every frame record (``--identity``), and the model writes the first four into
its header words. Agreement in those header fields therefore proves nothing. The
restart flags make the model restart the chain where the block did. The first
frame of every pass is restarted by the Frame store protocol, Chain restart, and
the model always restarts its first frame.

The same clip with one word in seven of the block's read of slot 7 replaced gives
an input mismatch for slot 7. Its spikes raised max_vis in some blocks, so the
counts of slots 8 to 19 differ from a model run on the stored frames, and they
follow from the block's own maps:

.. code-block:: text

   $ python3 -m bvm_host $LINK signoff clip2
   ...
      1     6        1006  agrees        agree    agree
      1     7        1007  differs       differ   input mismatch (input CRC 0xc7a199f8, read-back CRC 0x371044e8; map record of scale 0, word 4: 0x00000000, the model gives 0x00000822)
      1     8        1008  agrees        differ   agree with carried counts (counts follow the block's earlier maps)
   ...
   verdicts: agree 7, agree with carried counts 12, input mismatch 1
   19 passed, 1 failed

The folder keeps everything that the comparison used:

=====================  ====================================================================
File                   Content
=====================  ====================================================================
``slotNN.words``       the words read back from slot NN, 32-bit little-endian, whose ``zlib.crc32`` is the CRC compared
``frames.raw``         the 20 frames as 10-bit codes for ``bvm_model``, slot 0 first
``signoff.params``     the block registers as a ``bvm_model`` parameter file, with ``contrastS.txt`` beside it
``input_crc.txt``      the input CRC table as read
``records-P.bin``      the block's records of pass P, 32-bit little-endian
``identity-P.txt``     frame number, generation, attempt, slot and restart of each frame of pass P
``model-P.bin``        the model's records of pass P
``signoff.txt``        the verdict table and the summary lines
=====================  ====================================================================

``replay FOLDER SLOT`` runs one kept frame again in the model and in the block
testbench, together with the frames of its chain from the last restarted slot
before it. It writes the chain to ``replay-P-SS/frames.raw`` in the sign-off
folder (P is the pass, SS the slot), and beside it a case file ``replay.case`` that
names those frames through the model's ``file`` generator and carries the
parameters of ``signoff.params``. It then runs the ``replay`` case of the block
testbench on that folder, which feeds the frames to the RTL and compares every
record with the testbench's own model run, as every case of the testbench does.
The testbench binary is the FPGA view in ``tb-fpga`` beside ``bvm_model``, which
``make block-test-build`` builds. The command makes four checks and exits with
status 0 only when all of them pass:

================================  ================================================================================
Check                             Passes when
================================  ================================================================================
model against kept records        the model's records of the slot equal the kept records
block testbench                   the testbench run ends with ``1 passed, 0 failed``
RTL against model                 the RTL's records of the slot, read from the testbench transcript, equal the
                                  model's
RTL against kept records          the RTL's records of the slot equal the kept records
================================  ================================================================================

The testbench numbers its frames from 0, counts its own commits and drives tags
of its own, so the last two checks leave out the frame number, generation,
attempt and slot (w1 and bits 31:8 of w2 of every record). The restart and
dropped-map flags are compared. A line for every slot of the chain says whether
the kept records equal the RTL's, so that you can see from which frame a
difference in the counts was carried. Where records differ, the line names the
first record and block or field that differs, gives both words, and counts the
differing words of that record. A summary line follows. When the RTL agrees with
the model and not with the kept records, the simulation does not reproduce what
the board sent, and the input CRC line and the board are the places to look. When
the RTL reproduces the kept records, the RTL and the model disagree on that frame.

``--model-only`` leaves the testbench out and makes the first check alone. A
missing testbench binary, a sign-off made with ``--scales-built`` other than 0x1F
(the testbench builds all five scales), or a testbench run that sends fewer frame
records than the chain holds is reported on a ``could not check:`` line, and every
check that needs the testbench counts as failed.

On the folder of the input fault above, the RTL agrees with the model on the
frame that was read back, and neither reproduces the kept records of slot 7,
because the block was given another frame:

.. code-block:: text

   $ python3 -m bvm_host replay clip2 7 --model-only
   replay: slot 7 of pass 1, chain of slots 0 to 7
   replay: kept frame CRC-32 0x371044e8, input CRC table 0xc7a199f8, so the block was given another frame
   replay: model differs from the kept records of slot 7: map record of scale 0, block (0, 0) (word 4): 0x00000000 (count 0, max_vis 0), the model gives 0x00000822 (count 8, max_vis 34); 12 words of this record differ
   0 passed, 1 failed
   $ python3 -m bvm_host replay clip2 7
   ...
   replay: build/model/tb-fpga/Vbvm_block --view fpga --cases clip2/replay-1-07 --transcript clip2/replay-1-07/transcript.txt replay
     case replay (fpga view)
         table fill over 8554 cycles after reset
         replay: 8 frame(s) of 240 x 240 from file
         frame 0 of 8 queued at cycle 8645
         frame 1 of 8 queued at cycle 72567
         frame 0: records match, generation 1, restarted, scores 125 and 118
   ...
         frame 7: records match, generation 1, scores 122 and 116
       566061 cycles, 48 records compared
       pass
     1 passed, 0 failed
   replay: block testbench passed on 8 frames in 5.0 s
   replay: slot 0: kept records equal the RTL's
   ...
   replay: slot 6: kept records equal the RTL's
   replay: slot 7: kept records differ from the RTL's: map record of scale 0, block (0, 0) (word 4): 0x00000000 (count 0, max_vis 0), the RTL gives 0x00000822 (count 8, max_vis 34); 12 words of this record differ
   replay: RTL agrees with the model on slot 7
   replay: the RTL in the block testbench agrees with the model, so it does not reproduce the kept records of slot 7
   2 passed, 2 failed

The testbench log and transcript stay in the replay folder as ``bench.log`` and
``transcript.txt``. The testbench took 5 s for this chain of eight 240 x 240
frames. At 1920 x 1080 it took 368 s for a chain of 20 frames, and the model run
and the frame files about 80 s more, so a replay of slot 19 of a full-size clip
with no restart after slot 0 takes about seven and a half minutes.

The read-back rate line counts the SDRAM words read back per second of wall
time, which includes the host's own checks, and the USB words that carried them.
The rate per ``clk_usb`` cycle is printed only when the transport can count
cycles, which the pipe transport cannot.

``clip-read`` and ``input-crc`` give you the same reads by hand. ``clip-read``
prints the words one a line, or writes them to ``--output``, and ends with the
attempt and the CRC-32. A refused CLIP_READ names its status:

.. code-block:: text

   $ python3 -m bvm_host $LINK clip-read 7 0 4
   0x0bb2ecbb
   0x0bb2ecbb
   0x0bb2ecbb
   0x0bb2ecbb
   slot 7, attempt 41: 4 words from offset 0, CRC-32 0x182a7d58, 1 command
   $ python3 -m bvm_host $LINK clip-read 25 0 4
   bvm_host: CLIP_READ of slot 25: refused with status 7, slot beyond the clip
   $ python3 -m bvm_host $LINK input-crc
   slot  0: CRC-32 0x07bc26b7, attempt 41, slot field 0, frame 0, valid
   ...
   slot 19: CRC-32 0x95bb84c2, attempt 41, slot field 19, frame 19, valid

The frame number of the input CRC table is the store's frame number, not the
block's frame count that the records carry, so the two are never compared.

A cut answer is read again from the first missing offset. The tool keeps each
chunk that passes its check word and carries the slot, offset and length expected
next. After a timeout, a failed check word or a word that does not fit, it runs
``resync`` and sends CLIP_READ for the rest. It gives up after ``--retries``
commands in a row (default 5) that bring no new chunk. Status 4 (SDRAM domain in
reset) is asked again within the same bound, and every other refusal ends the
read. If a later answer comes from another recording attempt than the chunks
already kept, the read stops, because the clip changed under it.

Continuous session with held frames
-----------------------------------

The clip sign-off checks 20 frames in a row. A continuous session checks a long
run of continuous mode by sampling it, while the scoring goes on. Now and then the
host asks the slot manager to hold the next frame that it grants to the block. A
held frame leaves the ring of slots 20 to 23 and is never written again until you
release it, so the host can read it back with CLIP_READ, run the model on it with
the parameters that scored it, and compare the block's records of that frame with
the model's. The ring keeps three slots, so holding a frame never stops the
storing or the scoring.

Four FPGA registers serve the hold. The Interface document gives their fields.

=======  ============  ===================================================================
Address  Name          Use in a session
=======  ============  ===================================================================
0x8034   HOLD_REQUEST  the hold number, 1 to 3, that marks the next frame granted. 0 releases the held frame. Every write clears HOLD_INFO valid
0x8038   HOLD_STATUS   the slot manager's side: the number served, armed, in flight, held or lost, and the held slot and store frame number
0x80E0   HOLD_CRC      CRC-32 of the words that the block was given for the marked frame
0x80E4   HOLD_INFO     valid, hold number, slot and store frame number of that frame, set once its frame record has ended
=======  ============  ===================================================================

``session FOLDER`` runs the whole sequence. Before you start, set the format and
the block parameters as for the sign-off and write no block register while the
session runs. The tool reads the parameters and the contrast tables, writes 1 to
COMMIT (unless you give ``--no-commit``), writes MODE = 1 if the mode is not
continuous already, and waits until the new generation is in force. From then on
it reads the result stream without a break and appends every record to
``FOLDER/records.bin`` as it arrives. At each interval it takes one hold through
these steps:

#. It writes the next hold number to HOLD_REQUEST, cycling 1, 2, 3. The number
   differs from the one served before, so the manager releases the frame held
   before and marks the next frame granted.
#. It polls HOLD_STATUS until the frame is held under that number, and then
   HOLD_INFO until it is valid with the same number and store frame number.
#. It takes the frame's records, which are those received after the write whose
   w2 bits 14:13 carry the number, and requires every enabled scale's map record.
#. It reads the held slot back in requests of at most ``--read-words`` words
   (65,536 by default) with RESULT_READ between them. A cut request is sent again
   from the first missing offset, as ``clip-read`` does.
#. It compares the CRC-32 of the words read back with HOLD_CRC, runs the model on
   the frame with the parameters of the records' generation and the records'
   frame number, attempt, slot and hold number, and compares the records.

The model runs in the background while the records keep coming and the next
hold goes ahead, so a hold's verdict line can come after lines of the next hold.
At the end the tool writes 0 to HOLD_REQUEST, which releases the last held frame,
and leaves the mode as it is. ``results`` and ``decode`` print ``hold N`` on the
first line of every record of a marked frame.

At 1920 x 1080 a frame's records take 2,592 words of the result FIFO with their
frame words. The FIFO holds 8,192 words, and a record stays in it until the
RESULT_READ after the one that carried it, so the records must be read at least
once every POLL interval (20 ms, Host protocol, Acknowledgement delay). The block
drops a record that does not fit. A whole held frame is 1,382,400 data words on the
link, and the bridge serves one command at a time, so no RESULT_READ could pass
while the tool takes them in. The tool therefore reads in requests of at most
65,536 SDRAM words and reads the result stream between them, and between register
accesses whenever the POLL interval has passed. A smaller ``--read-words`` only
costs more commands.

=====================================  ========================================================================
Option                                 Does
=====================================  ========================================================================
``--duration S``                       stops after S seconds from the moment the generation is in force (``--seconds`` is the same)
``--frames N``                         stops after N scored frames (frame records received)
``--holds N``                          stops after N holds. Without any of the three limits the session runs until it is stopped (`Long sessions`_)
``--hold-every N``                     requests a hold every N scored frames after the last request (default 100, ``--interval-frames`` is the same)
``--interval-seconds S``               requests a hold every S seconds instead
``--hold-frames N``                    scored frames to wait at each step of a hold before it counts as not scored (default 6)
``--wait S``                           time limit of each of those waits and of the commit (default 60 s)
``--poll S``                           time between status reads, at most the POLL interval in effect (default 0.01 s)
``--calibration F``                    applies the calibration file F before the session starts (`Long sessions`_)
``--read-words N``                     SDRAM words a CLIP_READ request, 1 to 65,536 (default 65,536)
``--report S``                         time between progress lines, 0 for none (default 10 s)
``--model``, ``--scales-built``,       as for ``signoff``
``--retries``, ``--no-commit``
=====================================  ========================================================================

The session below ran against ``ContinuousBridge``, the continuous-mode stand-in
of the host tests (see `Tests`_), through named pipes. It held four frames of a
240 x 240 chain, and the stand-in raised one persistence count in the records of
the third. The stand-in's time runs in answer words, so it asks for short
read-back requests, and some lines are cut:

.. code-block:: text

   $ python3 -m bvm_host $LINK --timeout 0.5 session run1 --holds 4 --hold-every 3 --read-words 4096
   session: note: the time-out of 0.5 s is longer than the POLL interval of 20 ms, so a lost response can hold records past their acknowledgement budget
   session: reading the block parameters and contrast tables
   session: COMMIT <- 1, so that the parameters read are in force from the next frame
   session: MODE <- 0x0001, continuous mode
   session: generation 7 in force, records kept in run1/records.bin and run1/session.jsonl
   session: hold 1: HOLD_REQUEST <- 1
   session: hold 1: held in slot 20, frame 15 of the store
   session: hold 1: scored, HOLD_CRC 0xda1477f9, block frame 4, generation 7
   session: hold 1: 19200 words read back from slot 20 in 5 requests, CRC-32 0xda1477f9
   session: hold 2: HOLD_REQUEST <- 2
   session: hold 1: agree (counts by the chain rule from frame 3)
   ...
   session: hold 3: HOLD_REQUEST <- 3
   session: hold 2: agree (restarted, counts compared whole)
   session: hold 3: held in slot 21, frame 39 of the store
   session: hold 3: scored, HOLD_CRC 0xda1477f9, block frame 12, generation 7
   session: hold 3: 19200 words read back from slot 21 in 5 requests, CRC-32 0xda1477f9
   session: hold 4: HOLD_REQUEST <- 1
   session: hold 3: arithmetic mismatch (map record of scale 2, block (1, 1): count 6 with max_vis 49, the chain rule from frame 11 gives 5; kept in run1/hold-0003)
   ...
   session: ended: 4 holds requested
   session: HOLD_REQUEST <- 0, the last held frame released
   session: hold 4: agree (restarted, counts compared whole)
   hold  number  slot       frame  input    records  verdict
      1       1    20           4  agrees   agree    agree (counts by the chain rule from frame 3)
      2       2    22           8  agrees   agree    agree (restarted, counts compared whole)
      3       3    21          12  agrees   differ   arithmetic mismatch (map record of scale 2, block (1, 1): count 6 with max_vis 49, the chain rule from frame 11 gives 5; kept in run1/hold-0003)
      4       1    22          16  agrees   agree    agree (restarted, counts compared whole)
   records: 114 received in run1/records.bin, 0 lost in 0 sequence gaps, 0 dropped (DROPPED_RECORDS)
   frames: 19 scored in 6.6 s, 0 discarded (DROPPED_FRAMES), 3 restarted their chain, 0 with map records dropped
   holds: agree 3, input mismatch 0, arithmetic mismatch 1, not scored 0
   link: 0 resyncs, 0 copies dropped, 0 board resets, 0 core resets
   ended: 4 holds requested, log in run1/session.jsonl (bvm-session-log version 1)
   3 passed, 1 failed

The frame column is the block's frame number from the records, and the store frame
number of HOLD_STATUS is the one on the ``held`` line. The summary counts the
records received, the records lost in sequence gaps (cut by a core reset), and the
records that the block dropped for lack of room, read from DROPPED_RECORDS at every
turn of the session's loop. It counts the frames scored, those that the block
discarded (DROPPED_FRAMES), those that restarted their persistence chain, and
those whose frame record flags dropped map records. A counter that goes back
because the block was reset is counted from the reset. The ``link`` line counts
the resyncs, the copies dropped by sequence number and the resets seen. The
command exits with status 0 only when at least one hold was scored, no hold
disagrees, no fault was seen and every step could run (`Long sessions`_). A fault
is listed on a line starting ``fault:`` and a step that could not run on one
starting ``could not check:``. Each counts as failed, and so does a session in
which no hold was scored. ``session.txt`` in the folder keeps the summary.

==========================  ================================================================================
Verdict                     Meaning
==========================  ================================================================================
agree                       the read-back CRC equals HOLD_CRC and the records pass the comparison below
input mismatch              the read-back CRC differs from HOLD_CRC, so the block was given other words than
                            the slot holds. The detail adds the first record difference, if any
arithmetic mismatch         the input agrees and a record differs. The detail names the first word that differs
not scored                  the hold gave no frame to check. The detail says why: lost, not held or HOLD_INFO
                            not valid within ``--hold-frames`` frames, the frame record or a map record lost on
                            the link, map records dropped by the block, a generation whose parameters were not
                            read, or the hold lost during its read-back (CLIP_READ status 9)
==========================  ================================================================================

The model scores the held frame alone, so it restarts its chain there. A held
frame whose records carry the restart flag is compared bit for bit, persistence
counts included. For a frame that continues its chain, every word is compared bit
for bit except the restart flag and the counts, and each count is checked against
the chain rule applied to the count of the same block in the map record of the
block's frame before (frame number one less), as received from the board:
``min(255, previous + 1)`` where max_vis is at least PERSIST_THRESHOLD, else 0.
Where that map record did not arrive whole, only the count's lower bound is
checked: 0 where max_vis is below the threshold and at least 1 elsewhere. The
detail of each verdict says which rule was applied. The model's run of one frame
always flags a restart, so the flag of a frame that continues its chain is not
compared, and a restart that the board missed is not seen by the session.

A hold is lost when an SDRAM-domain reset drops the held frame. HOLD_STATUS then
shows it as lost, and a CLIP_READ of its slot is refused with status 9 (slot not
held), also in the middle of the read-back. The resent request level names the
number already served, so it holds nothing, and the session goes on with the next
number. A frame that a core reset cut, or whose frame record the block dropped for
lack of room, never shows in HOLD_INFO and is reported as not scored. After a link
loss the tool resyncs by itself, and the acknowledged result stream brings the
records that were cut again, so a link loss costs no record.

The tool keeps the parameters of the generation that it committed. When a held
frame names another generation that is still in force (STATUS[7:0] reads it and
COMMIT reads 0), the tool reads the parameters and the contrast tables again and
takes the shadow values as the ones in force, as ``--no-commit`` does. This covers
a commit made by another program and the reset values in the frames between a
core reset and the tool's own load after it (`Long sessions`_). It is right only
when no shadow register was written after that commit. A held frame whose
generation has already passed is not scored.

Every hold that disagrees leaves a folder ``hold-KKKK`` (KKKK is the hold's
index) in the session folder. A hold that agrees or was not scored leaves none.

========================  =========================================================================
File                      Content
========================  =========================================================================
``frame.words``           the words read back, 32-bit little-endian, whose ``zlib.crc32`` was compared with HOLD_CRC
``frames.raw``            the frame as 10-bit codes for ``bvm_model``
``records.bin``           the block's records of the frame
``previous.bin``          the map records of the block's frame before, which the chain rule used (may be empty)
``hold.txt``              hold number, slot, store and block frame numbers, generation, restart, threshold, both CRCs, verdict
``signoff.params``        the parameters of the frame's generation, with ``contrastS.txt`` beside it
``model-hold.bin``        the model's records, with ``identity-hold.txt``
========================  =========================================================================

``replay FOLDER`` with a hold folder and no slot runs that frame again in the model
and in the block testbench, applies the same comparison, and makes the four checks
of `Clip read-back and sign-off`_. The chain of a held frame is not kept, so the
testbench and the model both score the frame alone, and the kept records are
compared with the RTL's under the count rule above. For hold 3 of the session
above:

.. code-block:: text

   $ python3 -m bvm_host replay run1/hold-0003
   replay: hold 3 in slot 21, block frame 12, continuing its chain
   replay: kept frame CRC-32 0xda1477f9, HOLD_CRC 0xda1477f9
   replay: model differs from the kept records: map record of scale 2, block (1, 1): count 6 with max_vis 49, the chain rule from frame 11 gives 5
   replay: build/model/tb-fpga/Vbvm_block --view fpga --cases run1/hold-0003/replay --transcript run1/hold-0003/replay/transcript.txt replay
     case replay (fpga view)
   ...
         frame 0: records match, generation 1, restarted, scores 122 and 116
       78410 cycles, 6 records compared
       pass
     1 passed, 0 failed
   replay: block testbench passed in 0.8 s
   replay: RTL agrees with the model
   replay: kept records differ from the RTL: map record of scale 2, block (1, 1): count 6 with max_vis 49, the chain rule from frame 11 gives 5
   replay: the RTL in the block testbench agrees with the model, so it does not reproduce the kept records
   2 passed, 2 failed

The RTL and the model agree on the frame and neither gives the kept count, so the
count came from the board, and the records of frame 11 in ``records.bin`` of the
session folder show the count it followed. ``decode`` prints them.

Long sessions
-------------

``session`` is meant to run unattended for hours. Give it ``--duration`` in
seconds, or no limit at all, and it runs until you stop it with SIGINT (Ctrl-C) or
SIGTERM. Either signal ends the session cleanly: the hold in progress is reported
as not scored, the checks already started finish, the last held frame is released,
the records received are acknowledged, and the summary is printed and written. A
second signal stops the tool with Python's KeyboardInterrupt, without the summary.

.. code-block:: text

   $ python3 -m bvm_host $LINK --timeout 0.02 session run7 --duration 28800 --hold-every 200 --calibration board7.json

The session passes, and exits with status 0, only when all of these hold:

* no sequence gap was seen,
* no record was dropped by the block, which the tool reads from DROPPED_RECORDS at
  every turn of its loop and from the dropped-map flags of every frame record,
* no hold disagrees and at least one hold was scored,
* no read-back of the parameters after a reset differed from what was written,
* no acknowledgement of a new record was refused (status 11),
* every step could run.

No option turns a drop into a pass. Each fault is printed at once on a
``session: fault:`` line, listed again in the summary and written to the log.

Polling and the time-out
~~~~~~~~~~~~~~~~~~~~~~~~

A record stays in the result FIFO until a RESULT_READ acknowledges it, so the
session reads the result stream at least once every POLL interval of 20 ms, with a
budget of 65,535 words (Host protocol, Acknowledgement delay). It reads it in its
own loop, between the requests of a read-back, and before a register access
whenever the interval has passed, which covers the loads of the contrast tables
after a reset. A lost response costs about two time-outs, so on the board give ``--timeout 0.02``, which
is longer than the bridge's wait bound and within the budget. The session prints a
note at the start when the time-out is longer than the POLL interval.

Resets in a session
~~~~~~~~~~~~~~~~~~~

The session reads RESET_COUNTS (0x80E8) at every turn of its loop and compares it
with its last read. A change of the board count is a board reset, and a change of
the core count alone is a core-domain reset (Interface, FPGA registers). A board
reset is also seen in the result stream as a new board epoch, and the session then
ends the hold in progress at once.

======================  ==============================================================================
Reset                   What the session does
======================  ==============================================================================
core                    writes the block parameters and the contrast tables that it read at the start, reads them back, writes COMMIT, and takes the new generation as its own
board                   writes VIDEO_FORMAT, VIDEO_TIMING and VIDEO_RATE as it read them at the start, then does the same as for a core reset, writes MODE = 1, and starts the hold numbers again at 1
======================  ==============================================================================

A read-back that differs from what was written is a fault. When RESET_COUNTS has
changed again by the end of the load, the load is not judged and is made again for
the new reset. The records of the frames scored between the reset and the new
generation carry the reset values,
and a hold among them is not scored. The phases set by a calibration survive a
board reset, so the session does not apply the file again. DROPPED_RECORDS and
DROPPED_FRAMES return to 0 with a core reset and are counted from there, so a drop
between the last read and the reset is not seen in the counter, but the frame
record flags still show a dropped map record.

Calibration
~~~~~~~~~~~

``--calibration FILE`` applies a calibration file of ``calibrate`` (`Board
bring-up: memory test and calibration`_) before the session reads the block, and
``signoff`` takes the same option. The phases can only be set in idle mode, so the
file is applied in idle mode and the session enters continuous mode afterwards. A
file that is missing or that the bring-up commands refuse stops the session with a
``could not check:`` line before its phases are written.

Session log
~~~~~~~~~~~

The session writes ``session.jsonl`` in its folder beside ``records.bin`` and
``session.txt``. The format is ``bvm-session-log``, version 1: one JSON object a
line, in the order of events, flushed line by line, so that a session that is
killed still leaves a log that you can read up to its last line. The first line is
the header. Every later line has a ``type`` and a ``time`` in seconds since the
session started, to the millisecond. Numbers are JSON numbers, register values and
record words included. A reader must skip types and fields that it does not know.
A change that alters the meaning of a field will get a new version number.

==================  ==================================================================================================
Type                Fields
==================  ==================================================================================================
``header``          ``format``, ``version``, ``started`` (UTC, ISO 8601), ``folder``, ``protocol_version``, ``fpga_id``, ``options`` (the run limits, ``hold_every``, ``read_words``, ``calibration``, ``timeout`` and the others)
``start``           ``generation``, ``mode``, ``reset_counts``, ``epoch``: the generation read is in force and the scoring counts from here
``calibration``     ``file``: the calibration file was applied
``record``          ``sequence``, ``epoch``, ``kind`` (``frame`` or ``map``), ``scale`` (null for a frame record), ``frame``, ``generation``, ``attempt``, ``slot``, ``hold``, ``flags``, ``words`` (every 32-bit word of the record). One line for every new record received whole
``copy``            ``sequence``, ``detail``: a record received again and dropped
``gap``             ``expected``, ``received``, ``missing``: written before the record that follows the gap
``resync``          ``reason``, ``probe`` (``FPGA_ID`` or the resend of a register command), ``unanswered``, ``detail``
``epoch``           ``old``, ``new``, ``detail``: a new board epoch taken from the result stream
``ack_refused``     ``sequence``, ``epoch``, ``detail``: status 11 for a record not acknowledged before
``board_reset``     ``reset_counts_before``, ``reset_counts``, ``epoch``
``core_reset``      ``reset_counts_before``, ``reset_counts``, ``epoch``
``reload``          ``cause``, ``generation``, ``equal``, ``differences`` (text, empty when the read-back equals what was written)
``hold_request``    ``index``, ``number``
``hold``            ``index``, ``number``, ``slot``, ``store_frame``, ``frame``, ``input``, ``records``, ``verdict``, ``detail``, as in the hold table of the summary
``fault``           ``text``
``progress``        ``frames``, ``records``, ``lost``, ``holds``, ``faults``, ``resyncs``, every ``--report`` seconds
``summary``         ``records``, ``lost``, ``gaps``, ``copies``, ``dropped_records``, ``frames``, ``discarded``, ``restarts``, ``dropped_map_frames``, ``resyncs``, ``board_resets``, ``core_resets``, ``holds`` (a count for each verdict), ``faults``, ``problems``, ``ended``, ``seconds``, ``passed``, ``failed``. The last line
==================  ==================================================================================================

The lines below are from a session against ``ContinuousBridge`` through named
pipes, in which the stand-in made a board reset as the first frame was held (the
words of the record are cut):

.. code-block:: text

   {"type":"header","format":"bvm-session-log","version":1,"started":"2026-12-23T06:35:25+00:00","folder":"run1","protocol_version":2,"fpga_id":1112952134,"options":{"duration":6.0,"frames":null,"holds":null,"hold_every":10,"interval_seconds":null,"hold_frames":6,"read_words":4096,"commit":true,"calibration":null,"result_interval":0.02,"timeout":0.5}}
   {"type":"start","time":0.242,"generation":7,"mode":1,"reset_counts":257,"epoch":1}
   {"type":"record","time":0.262,"sequence":0,"epoch":1,"kind":"map","scale":0,"frame":0,"generation":7,"attempt":0,"slot":20,"hold":0,"flags":32,"words":[3038904340,0,117445664,262148,291,291,290,290, ...
   ...
   {"type":"epoch","time":0.534,"detail":"epoch 1 became 2: a board reset, so the records that follow are new","old":1,"new":2}
   {"type":"board_reset","time":0.534,"reset_counts_before":257,"reset_counts":514,"epoch":2}
   {"type":"reload","time":2.701,"cause":"board reset","generation":1,"equal":true,"differences":[]}
   ...
   {"type":"summary","time":6.572,"records":744,"lost":0,"gaps":0,"copies":0,"dropped_records":0,"frames":124,"discarded":0,"restarts":17,"dropped_map_frames":0,"resyncs":0,"board_resets":1,"core_resets":0,"holds":{"agree":11,"input mismatch":0,"arithmetic mismatch":0,"not scored":1},"faults":[],"problems":[],"ended":"duration of 6 s reached","seconds":6.572,"passed":11,"failed":0}

The words of a record line are those that ``records.bin`` keeps, so ``decode``
can print the same records from either.

Contrast tables and the commit
------------------------------

Each scale has four contrast tables, one for each code step k = 1 to 4, with
1,024 entries of 16 bits indexed by the centre code v. At reset every table holds
the Specification's default, C[k][v] = floor(k * 594176 / (v + 256)).

You write tables into the shadow bank through CONTRAST_ADDR and CONTRAST_DATA.
CONTRAST_ADDR holds the entry in bits [9:0], the step k - 1 in bits [11:10] and the
scale in bits [14:12], where scale 7 writes every scale at once. Each
CONTRAST_DATA access moves the entry on through step 1, then steps 2, 3 and 4, so
one address write and 4,096 data writes load a whole scale. A write of 1 to COMMIT
then arms the swap, which happens at the next frame barrier together with every
other shadowed register. COMMIT reads 1 until the swap and the copy of the new
tables into the shadow bank have finished, and while it does the block refuses
table and shadowed-register writes.

A table file is text, with decimal entries separated by white space and ``#``
starting a comment to the end of the line. A four-step file holds 4,096 entries,
step 1 entries 0 to 1023 first and then steps 2, 3 and 4. A one-step file holds
1,024 entries. ``tools/contrast_table.py`` prints the default tables in the
four-step format.

``contrast`` loads the four default tables (no ``--file``), a four-step file, or
with ``--step K`` one step, from a one-step file or its default. ``--scale`` takes
0 to 4, or 7 for every scale (the default). The tool first waits up to 1 s for
COMMIT to read 0, then writes the tables and, unless you give ``--no-commit``,
writes COMMIT. It refuses tables in which a larger step weighs less than a smaller
one, C[k+1][v] < C[k][v], checked within the tables it loads, unless you give
``--any-order``. ``contrast-read`` reads the shadow tables of one scale back in the
file format, so that you can save, edit and load them again.

.. code-block:: text

   $ python3 -m bvm_host $LINK contrast
   loaded steps 1 to 4 of every scale, commit armed
   $ python3 -m bvm_host $LINK read 0x00c
   0x000c: 0x00000001
   $ python3 -m bvm_host $LINK read 0x00c
   0x000c: 0x00000000
   $ python3 -m bvm_host $LINK contrast --scale 2 --step 4 --file step4.txt --no-commit
   loaded step 4 of scale 2
   $ python3 -m bvm_host $LINK contrast-read --scale 2 --step 4
   # shadow contrast tables of scale 2
   # step 4, entries 0 to 1023
   11605 11558 11515 11470 11426 11382 11338 11295
   11252 11210 11167 11126 11085 11043 11002 10962
   ...
   $ python3 -m bvm_host $LINK contrast-read --scale 2 --output scale2.txt
   wrote 4096 entries to scale2.txt

Between the two COMMIT reads a frame passed the barrier in the stand-in.
``step4.txt`` held the default step-4 table plus a quarter. A file with the steps in
reverse order is refused unless you insist:

.. code-block:: text

   $ python3 -m bvm_host $LINK contrast --scale 0 --file reversed.txt
   bvm_host: C[2][0] = 6963 is below C[1][0] = 9284, and a larger step must never weigh less. Give --any-order to load it anyway
   $ python3 -m bvm_host $LINK contrast --scale 0 --file reversed.txt --any-order
   loaded steps 1 to 4 of scale 0, order not checked, commit armed

The other block parameters (FORMAT, SCALE_ENABLE, PERCENTILE, PERCENTILE2,
PERSIST_THRESHOLD, GRAD_THRESHOLD, SCALE_WEIGHT and the decimator registers) are
shadowed the same way. Write them with ``write``, then write 1 to COMMIT. Every
record carries the parameter generation that scored it, so you can tell which
records follow the change.

Second percentile and persistence
---------------------------------

Two block registers set the results that version 2 adds. Both are shadowed and
take effect with the next commit.

=======  =================  =======  ================================================================
Address  Name               Reset    Sets
=======  =================  =======  ================================================================
0x038    PERCENTILE2        6554     q2 in [15:0], the rank of P2 as a fraction q2 / 65,536 of the scored centres (6554 is about the worst 10%)
0x03C    PERSIST_THRESHOLD  32       T in [7:0], the max_vis that a block must reach to count, one value for every scale
=======  =================  =======  ================================================================

P2 is found like P, with K2 = max(1, (N x q2) >> 16) centres in place of K, and S2
is the weighted sum of the P2 of the enabled scales, as S is of P. A block's
persistence count is the number of frames in a row, this one included, in which
its max_vis was at least T, and it saturates at 255. A frame restarts the chain,
which takes every previous count as 0, when it is the first frame after a core
reset, a discarded frame, a commit or a start of frame dropped while CONTROL.enable
was 0, and when the speed bridge marks it as not following the last frame that it
delivered (after a mode change or an SDRAM-domain reset, at the start of every
replay pass and recording attempt, and after a skipped or aborted frame). The
counts are therefore in scored frames, 20 a second in continuous mode.

The session below reads RECORD_VERSION, sets q2 to 3277 (about the worst 5%) and T
to 64, and arms the commit. A shadowed write while the commit is pending is
refused. After a frame had passed the barrier in the stand-in, COMMIT read 0:

.. code-block:: text

   $ python3 -m bvm_host $LINK read 0x004
   0x0004: 0x00000002
   $ python3 -m bvm_host $LINK write 0x038 3277
   0x0038 <- 0x00000ccd
   $ python3 -m bvm_host $LINK write 0x03c 64
   0x003c <- 0x00000040
   $ python3 -m bvm_host $LINK write 0x00c 1
   0x000c <- 0x00000001
   $ python3 -m bvm_host $LINK write 0x03c 90
   bvm_host: write 0x003c: slave error (PSLVERR)
   $ python3 -m bvm_host $LINK read 0x00c
   0x000c: 0x00000000
   $ python3 -m bvm_host $LINK read 0x03c
   0x003c: 0x00000040

The records that follow are those that the C++ model wrote for the first two
frames of the ``bands4`` case with these two values, queued in the stand-in from
sequence 200 with the generation field set to 2, as it reads after the commit. The
first frame after the commit restarts the chain, so its counts are 1 where max_vis
is at least 64. In the second frame they are 2 wherever max_vis stayed at 64 or
more, and 0 in the three blocks of scale 3 whose max_vis fell to 61:

.. code-block:: text

   $ python3 -m bvm_host $LINK results
   sequence 200: map record scale 0: frame 0, generation 2, attempt 0, slot 0, length 20, restarted
   ...
   sequence 205: frame record: frame 0, generation 2, attempt 0, slot 0, length 16, restarted
     size 240 x 240, dropped maps 0x0
     scale 0: P 188, P2 157, scored 51076, masked 0
   ...
   sequence 209: map record scale 3: frame 1, generation 2, attempt 0, slot 1, length 20
     blocks 4 x 4, max_vis then count
      61  70  69   0
      61  70  69   0
      61  70  69   0
       0   0   0   0
       0   2   2   0
       0   2   2   0
       0   2   2   0
       0   0   0   0
   sequence 210: map record scale 4: frame 1, generation 2, attempt 0, slot 1, length 20
   ...
   sequence 211: frame record: frame 1, generation 2, attempt 0, slot 1, length 16
     size 240 x 240, dropped maps 0x0
     scale 0: P 81, P2 69, scored 51076, masked 0
     scale 1: P 70, P2 69, scored 11236, masked 0
     scale 2: P 70, P2 70, scored 2116, masked 0
     scale 3: P 70, P2 70, scored 256, masked 0
     scale 4: P 26, P2 26, scored 1, masked 0
     score 317, score2 304
   12 records, 0 sequence gaps

A block with no scored centre still has an entry, with max_vis 0, so its count is
0 unless T is 0. With T = 0 every block counts every frame, and the count is the
number of frames since the chain restarted.

Trace captures
--------------

The trace buffer records the block's debug port, ``{dbg_mark, dbg_phase,
dbg_probe}``, every ``clk_core`` cycle into 2,048 samples of 72 bits, around a
trigger that you set. Its registers are at 0x8100 to 0x81FF, and the Trace buffer
document gives their fields and rules. A capture runs as follows:

#. Select the probe bus with the block's PROBE_SELECT (0x034).
#. Write the match value and mask (TRACE_MATCH_LOW and HIGH, TRACE_MASK_LOW and
   HIGH) and the number of samples to keep before the trigger (TRACE_PRETRIGGER).
#. Write TRACE_CONTROL with ARM (bit 0), and EDGE (bit 2) for an edge trigger.
#. Poll TRACE_STATUS until DONE (bit 2) is set. TRIGGER_INDEX in bits [26:16]
   gives the trigger sample's place in the readout.
#. Write TRACE_READ_POINTER to the first sample you want and read samples with
   ``trace 0x8120 N``.

``trace`` takes the data port address and a number of samples. It reads three
words per sample with REG_READ_REPEAT, assembles them low word first and prints
each sample with its index counted from the read pointer where it started. The
session below triggers on the low 16 bits of the probe reading 0xBEEF, keeps 1,024
samples before it and reads five samples around the trigger:

.. code-block:: text

   $ python3 -m bvm_host $LINK write 0x8110 0x0000beef
   0x8110 <- 0x0000beef
   $ python3 -m bvm_host $LINK write 0x8118 0x0000ffff
   0x8118 <- 0x0000ffff
   $ python3 -m bvm_host $LINK write 0x8108 1024
   0x8108 <- 0x00000400
   $ python3 -m bvm_host $LINK write 0x8100 0x5
   0x8100 <- 0x00000005
   $ python3 -m bvm_host $LINK read 0x8104
   0x8104: 0x04000006
   $ python3 -m bvm_host $LINK write 0x810c 1022
   0x810c <- 0x000003fe
   $ python3 -m bvm_host $LINK trace 0x8120 5
       0 probe 0xd06bd15e781e75dc phase 0x1d mark 111
       1 probe 0x26059e08b2008837 phase 0x19 mark 111
       2 probe 0x9d88490bdac2beef phase 0x12 mark 010
       3 probe 0x2c3d510c503dc89f phase 0x1a mark 101
       4 probe 0xd942170fbea784ed phase 0x17 mark 010

TRACE_STATUS reads TRIGGERED and DONE with TRIGGER_INDEX 1024, and sample 2 of the
readout (capture sample 1024) is the trigger. The stand-in was fed pseudo-random
samples, so the other probe values mean nothing. To read the whole capture, write 0
to TRACE_READ_POINTER and read 2,048 samples.

The library wraps the same steps (``trace.arm``, ``trace.wait_done``,
``trace.read_capture`` and ``trace.software_trigger``, see `Library`_). A
TRACE_DATA read before DONE is refused with PSLVERR and does not move the read
pointer.

Resets
------

You reset one clock domain by writing its bit in SOFT_RESET (0x8008): bit 0
video, bit 1 SDRAM, bit 2 core. The bit reads 1 until the reset has finished. None
of them needs any further action to resume scoring, with the exceptions in the
table.

===============================  ==============================================================================
Reset                            What you see
===============================  ==============================================================================
video (bit 0)                    the frame in capture is aborted and counted in VIDEO_ABORTS, capture resumes on the next whole frame
SDRAM (bit 1)                    every slot is invalid, so a recorded clip is lost and must be recorded again. A clip read-back in progress stops, and CLIP_READ is refused with status 6 until a new clip is complete
core (bit 2)                     the block abandons its frame, a record in progress is discarded and leaves a sequence gap, and every block register returns to its reset value, so load your contrast tables and other parameters again. The first frame after the reset restarts the persistence chain
board (``btn_rst_n``)            every register returns to its reset value, the sequence numbers and the attempt number start again, the board epoch of the result stream steps, and any trace capture is lost
USB link                         commands in flight are lost without an answer. The tool resends a register command and resyncs by itself, and every record that you had not received whole comes again (see `Link loss and board reset`_)
===============================  ==============================================================================

The FPGA registers and the trace buffer are reset only by the board reset, so MODE,
the formats and a trace capture survive a core reset. A trace armed to trigger on
the block's reset records it. While the core domain is in reset the bridge answers
every register access with status 2 and attempts nothing:

.. code-block:: text

   $ python3 -m bvm_host $LINK read 0x0028
   bvm_host: read 0x0028: core domain in reset
   $ python3 -m bvm_host $LINK write 0x0030 655
   bvm_host: write 0x0030: core domain in reset
   $ python3 -m bvm_host $LINK read 0x0028
   0x0028: 0x04380780

A refused write was not made, except when the core reset began while the write was
in flight (for example the SOFT_RESET write itself), so read the register back when
the outcome matters. A block access during the warning just before a core reset,
for example a read queued behind your write of ``SOFT_RESET`` bit 2, is not made
either and gets ``slave error (PSLVERR)``, or ``core domain in reset`` when the
bridge sees the reset first.

Link loss and board reset
-------------------------

The USB link reset clears the USB bridge and every command in flight. It is
asserted by a board reset, by a lost USB PLL lock and by the FT600 clock monitor
when the FT600 clock stops (Reset plan, USB link reset). A link reset alone keeps
the clip, the frame in the block, the registers, the bridge's command copy and the
result FIFO with its acknowledgement state (Host protocol, USB link loss). The tool
notices a loss as a time-out, a check word that fails or a status 10 answer, and
recovers by itself, as the Host protocol's Resync gives it:

#. It flushes the host side and drops words until none has arrived for one
   ``--timeout``.
#. When the lost command was a REG_READ or a REG_WRITE, it sends the same command
   again, tag and words included. The bridge answers it from its copy if it had
   made it, so a write is made exactly once, a write to ``SOFT_RESET``,
   ``CONTRAST_DATA`` or ``HOLD_REQUEST`` included. Any other command is followed by
   a REG_READ_REPEAT of FPGA_ID with n = 1, which leaves the copy alone.
#. It repeats both steps until a whole response with a good check word arrives, at
   most ``--attempts`` times, and then goes on. A RESULT_READ sends again every
   record not acknowledged, and a CLIP_READ is sent again from the first missing
   offset. A REG_READ_REPEAT may have advanced a read pointer, so the library
   raises ``ResponseLost`` after the resync unless you give it a way to set the
   pointer up again (`Library`_).

Each recovery prints a line on the standard error. Because the copy matches on the
tag as well, the tool steps its tag by one for every command, and reads FPGA_ID
first where a command would meet the copy of an identical command 256 tags before
it. The session below was run against the link stand-in of the resync tests
(``LinkBridge`` in ``host/tests/test_resync.py``, a ``SimBridge`` whose link can be
cut). It lost the answer of the write, then two commands as a bridge that is still
dropping words does, and the last ``resync`` met a link that did not come back:

.. code-block:: text

   $ python3 -m bvm_host $LINK write 0x8004 0x0302
   bvm_host: resync: no answer to op 2 tag 0x48 within 1.0 s; resent, answered after 0 unanswered resends
   0x8004 <- 0x00000302
   $ python3 -m bvm_host $LINK resync
   link open after 2 unanswered attempts, protocol version 2
   $ python3 -m bvm_host $LINK read 0x8004
   0x8004: 0x00000302
   $ python3 -m bvm_host $LINK resync --attempts 3
   bvm_host: no answer to the PROTOCOL_VERSION read in 3 attempts of 1.0 s

The stand-in made the write once. ``resync`` is only needed when another program
may have left the link in a cut state, and it opens the link as every run does,
after it has dropped whatever waited on ``--read``. It gives up after
``--attempts`` reads of ``--timeout`` each and exits with status 1, which means
that the link has not come back. The opening waits while the core domain is in
reset, because PROTOCOL_VERSION sits on the register bus.

After a board reset every register returns to its reset value and the sequence
numbers start again at 0. The tool sees the new board epoch in the e word of the
result stream and starts its sequence check again, so the restart is not counted
as a gap, and a number acknowledged before the reset frees nothing (Design review,
finding 22). ``session`` also loads its parameters again (`Long sessions`_).

``resync`` takes back the words that the tool wrote to a ``--write`` pipe and that
your relay has not yet read. It cannot do that for a regular file, so a relay that
reads a file must drop its unread words itself when the link is lost. On the board,
keep ``--timeout`` above the bridge's wait bound of 10.49 ms and, for a session,
at most the POLL interval of 20 ms (Host protocol, Bounded waits and
Acknowledgement delay), for example ``--timeout 0.02``.

Errors
------

=============================================  ===================================================================
Message                                        Cause
=============================================  ===================================================================
``slave error (PSLVERR)``                      unmapped address, read-only register, refused write, a TRACE_DATA read before DONE, or a block access during the warning before a core reset. A refused write changed nothing, and the block access was not made
``refused with status 6, no valid clip ...``   a CLIP_READ refused with one of the statuses 4 to 9 of the Interface document, Host protocol, named after the number
``no new chunk in 6 commands in a row``        ``--retries`` reissues of a CLIP_READ in a row were cut before a whole chunk arrived
``the clip changed during the read``           a reissued CLIP_READ was answered from another recording attempt
``does not serve clip read-back``              the bitstream answered CLIP_READ with status 3, unknown op
``core domain in reset``                       status 2, the access was not attempted
``speaks host protocol version 1``             the device answers PSLVERR at PROTOCOL_VERSION (0x803C), so it is a bitstream of release 2.2 or older. Nothing else was sent
``speaks host protocol version 3 ...``         PROTOCOL_VERSION reads a version other than 2
``FPGA_ID reads 0x12345678 ...``               the device is not this prototype
``no whole response to op 2 tag 0x48 ...``     ``--attempts`` sends of a register command brought no whole response with a good check word. Whether a write was made is not known
``no answer to FPGA_ID in 10 attempts``        a resync found the link still down
``no answer to the PROTOCOL_VERSION ...``      the link could not be opened, or the core domain stayed in reset
``response lost ...; set up the read ...``     a REG_READ_REPEAT lost its response and was not sent again, because it may have advanced a read pointer (``repeat`` and ``trace``). Run the command again
``bvm_host: resync: ...``                      a note on the standard error that a response was lost and recovered, with its cause (``no answer to op 1 tag 0x01 within 1.0 s``, ``record 6: check word ...``, ``answered with status 10``)
``COMMIT still pending``                       a table load found COMMIT at 1 for 1 s, because no frame reached the barrier
``record format version 3 is not read ...``    a record of a version other than 1 or 2, from a bitstream that this tool does not know
``give --write and --read``                    no link was given
table file messages                            wrong number of entries, an entry that is not decimal or is above 65,535
=============================================  ===================================================================

For example:

.. code-block:: text

   $ python3 -m bvm_host $LINK write 0x0000 1
   bvm_host: write 0x0000: slave error (PSLVERR)
   $ python3 -m bvm_host $LINK read 0x8120
   bvm_host: read 0x8120: slave error (PSLVERR)
   $ python3 -m bvm_host $LINK write 0x00c 1
   0x000c <- 0x00000001
   $ python3 -m bvm_host $LINK contrast --step 1
   bvm_host: COMMIT still pending; is a frame passing through the block?
   $ python3 -m bvm_host $LINK results --max-words 512
   ...
   python3 -m bvm_host: error: --max-words must be at least 4096
   $ python3 -m bvm_host read 0x8000
   bvm_host: give --write and --read, because the FT600 driver is not available on this machine
   $ python3 -m bvm_host decode version3.bin
   bvm_host: record format version 3 is not read by this tool, which reads versions 1 and 2

A lost record shows as a gap in the sequence numbers. Here the records of two
frames were queued with sequence 106 missing:

.. code-block:: text

   $ python3 -m bvm_host $LINK results
   sequence 100: map record scale 0: frame 0, generation 1, attempt 0, slot 0, length 20
   ...
   sequence 112: frame record: frame 1, generation 1, attempt 0, slot 1, length 16
   ...
     score 317, score2 269
   12 records, 1 sequence gaps
     gap: expected 106, got 107

Library
-------

.. code-block:: python

   from bvm_host import Device, FileTransport
   from bvm_host import contrast, trace

   device = Device(FileTransport("to_device", "from_device"), timeout=1.0)
   print(hex(device.read(0x8000)))
   device.write(0x8004, 0x0001)
   contrast.load_tables(device, contrast.default_tables(), scale=7)
   for record in device.results(max_words=4096):
       print(record.describe())
   device.acknowledge()
   print(device.sequence.gaps, device.sequence.copies)

   trace.arm(device, value=0xBEEF, mask=0xFFFF, pretrigger=1024, edge=True)
   trace.wait_done(device, timeout=5.0)
   capture = trace.read_capture(device)
   print(capture.trigger_index, capture.trigger)

   clip = device.clip_read(slot=7, offset=0, count=640 * 1080)
   entry = device.read_input_entry(7)
   print(clip.attempt, len(clip.words), clip.cuts, hex(entry.crc))

======================================  ===================================================================
Name                                    Use
======================================  ===================================================================
``Device``                              ``Device(transport, timeout, attempts=10, first_tag=None)``, a random first tag unless one is given. The first command opens the link
``Device.open``                         opens the link (PROTOCOL_VERSION, then FPGA_ID), raising ``VersionError`` for a device of another version
``Device.read``, ``write``              one register access, resent after a loss, raising ``SlaveError`` (status 1) or ``CoreInReset`` (status 2)
``Device.read_repeat``                  n reads of one address, split into commands of at most 65,535. After a loss it calls ``rewind(values read)`` and reads on, or raises ``ResponseLost`` when no ``rewind`` is given
``Device.result_read``                  one RESULT_READ that acknowledges the last record received, returns the new decoded ``Record`` objects
``Device.results``                      iterates over records until the FIFO is empty
``Device.acknowledge``                  frees the records received, with a RESULT_READ that takes no more
``Device.sequence``                     ``SequenceTracker`` with ``last``, the gaps seen so far as (expected, received), ``missing`` and ``copies``
``Device.epoch``, ``board_resets``      the board epoch in force and the board resets seen from it
``Device.events``, ``on_event``         every ``LinkEvent`` (``kind`` resync, board reset, copy or ack refused, ``detail``, ``data``), and a function called with each
``Device.resync``                       flushes, drops words for one time-out and probes with FPGA_ID until answered, returns the unanswered probes
``Transport.flush``                     drops the words from the bridge that wait on the host side, unread
``Transport.usb_cycles``                clk_usb cycles counted by the far end, or None where the transport cannot tell
``Device.clip_read``                    CLIP_READ of a range with reissue after cuts, returns ``ClipData`` (``attempt``, ``words`` as an ``array`` of 32-bit words, ``commands``, ``cuts``), raising ``ClipRefused`` with the status and its name
``Device.read_input_entry``             one input CRC entry as ``InputEntry`` (``crc``, ``attempt``, ``valid``, ``slot``, ``frame_number``), read INFO, CRC, INFO so that a rewrite is seen
``Device.read_input_table``             the 20 entries
``signoff.SignOff``                     the sign-off of ``signoff``, whose ``run()`` returns the verdicts of every slot
``signoff.replay``                      the model replay of ``replay``
``session.Session``                     the continuous session of ``session``, whose ``run()`` returns the verdict of every hold and the session's counts
``session.replay_hold``                 the replay of a kept held frame
``session.compare_hold``                the comparison of a held frame's records with a run of that frame alone, with the count rules of `Continuous session with held frames`_
``Device.read_hold_info``               HOLD_CRC and HOLD_INFO as ``HoldInfo`` (``crc``, ``valid``, ``number``, ``slot``, ``frame_number``), read INFO, CRC, INFO
``HoldStatus``                          the fields of HOLD_STATUS (``served``, ``armed``, ``in_flight``, ``held``, ``lost``, ``slot``, ``frame_number``, ``out_slot``)
``contrast.load_tables``                writes steps from ``step`` on of one scale or every scale, checks the order, arms the commit
``contrast.read_tables``                reads shadow tables of one scale back
``contrast.read_table_file``            reads a four-step or one-step file
``trace.arm``, ``wait_done``            set the match and arm, then wait for DONE
``trace.read_capture``                  reads a finished capture from sample 0, with its trigger index
``trace.software_trigger``              TRIGGER write that keeps the current EDGE bit
``decode_record``, ``split_records``    decode one record of version 1 or 2, or split a word list into records by their lengths, raising ``UnknownVersion`` (a ``RecordError``) for any other version
``Record``                              the header fields (``slot`` is w2 bits 12:8, ``hold`` bits 14:13), ``version``, ``restarted`` (None in version 1), ``scales`` with ``percentile`` and ``percentile2``, ``score`` and ``score2``, and ``blocks`` and ``persistence`` grids of a map record
``MemoryTransport``                     answers commands with a Python function, for tests and replays
======================================  ===================================================================

Tests
-----

``make host-test`` runs the host tests and ends with a line ``N passed, M failed``.
They need the model tools (``bvm_gen`` and ``bvm_model``), because one group decodes
the records that the C++ model writes for a test case and requires the text to
match the model's own dump line for line. A missing tool fails the run rather than
skipping it. The record tests decode version 2 frame and map records, a version 1
frame record and a refused version 3 record, each typed in word by word, and pass
a version 2 frame record through a result frame of 35 words with its check word.
The other tests run against ``SimBridge`` or its link stand-in, and some of them
run the command line over named pipes, including the register session of `Second
percentile and persistence`_.

``SimBridge`` follows version 2 of the Host protocol as that document gives it,
and was written from it, not from the RTL. It checks the check word of every
command and answers a failed one with status 10, answers an unknown op with status
3, drops the rest of the write after either, keeps the command copy, and keeps the
result FIFO with the board epoch and the acknowledgement rule. It has
PROTOCOL_VERSION, RESET_COUNTS, and a board reset and a core reset of its own. The
link tests (``test_link.py`` and ``test_resync.py``) flip a bit of every word of
REG_WRITE, REG_READ and RESULT_READ commands on the way to the stand-in and of
their responses on the way back, lose answers and commands, and cut a RESULT_READ
answer of four records at every one of its words. They require a write to be made
exactly once (CONTRAST_DATA steps its address on each write, so a second one would
show), every record to arrive once with no gap, and a REG_READ_REPEAT to be raised
as lost rather than sent again. They start a new process with the tag that meets
the copy of the last command of the process before, bring a tag round to an
identical command after 255 others, refuse a release 2.2 bridge with 40 random
first tags and a version 3 device, and reset the board while the host holds
sequence 1,000, 32,767 or 40,000. Planted faults show that these tests can fail: an
opening without the FPGA_ID read and a host without the tag guard each lose a
write to the copy, a bridge that refuses one acknowledgement makes the host drop
two copies, and a host that ignores the epoch drops the records after the board
reset as copies, or counts a gap of 25,535.

``SimBridge`` also holds a clip store of 20 slots, serves CLIP_READ with the
statuses in the order of the Interface document, and has the input CRC table, the
block's STATUS generation, STORE_STATUS and DOMAIN_STATUS. A slot reads the words
that a test stored, or else words that encode the slot and the word address. A
test can cut the next answer before a chosen word (``cut_clip_read``), flip bits
of one word (``corrupt_clip_read``), or plant an SDRAM-domain reset before or
after the header (``sdram_reset_in_clip_read``). ``record_clip`` completes a
recording with 20 frames, the replay's records and, where the block saw other
words, the frames that it saw.

The clip smoke tests (``test_clip_smoke.py``) cut an answer before every word from
1,020 to 1,044 around the end of the first chunk, corrupt header, data and check
words, and require the words read back to equal the slot's. They run the sign-off
on a 240 x 240 clip whose records the model wrote, clean, with one word in seven of
the block's read of slot 7 replaced, with one frame record word of slot 12 changed,
with a wrong count after the input fault, with two passes and with map records
dropped, and require each verdict of `Clip read-back and sign-off`_. A run
without the commit, whose records name another generation than the block, must
fail. They also run ``signoff`` and ``replay`` over named pipes, and ``replay``
runs the block testbench. The tests of ``test_clip_read.py`` and
``test_signoff.py`` were written from the Host protocol and the Interface
documents. They build their expected answers with their own CRC-16 and test-word
code, cover counts of 0, 1, 511, 512, 513, 1,024 and 1,025, every refusal status,
a bad word in each part of a chunk, a cut at every word of a window around the
first and the last chunk end, refusals during a reissue, and the sign-off's
verdicts with an input and an arithmetic fault apart and together.

``ContinuousBridge`` in ``sim_bridge.py`` adds continuous mode on slots 20 to 23
to ``SimBridge``, with the hold registers, the out slot, the served number that
an SDRAM-domain reset keeps, status 9 for a ring slot that is not held,
DROPPED_RECORDS, DROPPED_FRAMES and a result FIFO of a chosen size that drops a
record that does not fit. Its time runs in answer words, at least 100 a command,
so that frames pass while the host polls and while a long answer streams. The
frames follow a chain whose records the model wrote, which starts again after a
commit, a mode change, an SDRAM-domain reset and at the end of the chain. A test
can change the words that the block was given for a marked frame (only HOLD_CRC
shows them), change a word of a marked frame's records, keep HOLD_INFO from
becoming valid or from being cleared by a write, and reset the SDRAM domain as a
frame is held.

The session tests (``test_session.py``) run at 240 x 240 with a result FIFO of
183 words, which is 1.5 frames of records as the 4,096 words of release 2.2 are at
1080p, so it is tighter than the 8,192 words of the board. They require every hold
of a clean chain to agree with no record dropped and with counts checked by the
chain rule, records dropped and the session failed when a held frame is read in
one request, an input mismatch for a corrupted word of the block's read, and an
arithmetic mismatch for a changed score and for a count raised by one in a frame
that continues its chain. A hold must be not scored when HOLD_INFO never becomes
valid, when it still shows the hold before, when the SDRAM domain is reset as the
frame is held, and when it is reset during the read-back, whose reissue is refused
with status 9, when a map record of the held frame is lost on the link, and when
the records name a generation that has passed. A commit made during the session
must be followed by a new read of the parameters, a link cut inside a request
must be taken up from offset 5,120, and a record lost in a sequence gap must be
counted and fail the session. After a core reset the parameters and tables must be
loaded again and read back equal. A held frame must be read back whole during a recording, a ring slot that
is not held must be refused with status 9, and writing 0 must release the frame.
One test runs two holds at
1920 x 1080 with a FIFO of 4,096 words and requires 11 requests a frame and no
record dropped. The count rules are also checked on hand-made maps, and one test
runs ``session`` and ``replay`` over named pipes with the block testbench.

The long session tests (``test_long_session.py``) read every line of the log of a
clean session back and require the header, a record line for every record of
``records.bin`` with the same words, a request and a verdict line for every hold,
and the summary last. Each of these plants must fail the session, with a fault
line and a fault in the log: DROPPED_RECORDS rising by one, a frame record that
flags a dropped map record, a sequence gap, and a changed score. Through the
command line the drop, the gap and the mismatch each exit with status 1 and the
clean run with 0. A board reset as a frame is held must be followed by the video
registers, the parameters and MODE written again, a read-back that agrees, and
records from sequence 0 with no gap or copy. A second core reset in the middle of
the table load must make the load start again with no fault, which fails when the
load does not look at RESET_COUNTS again, and a block that keeps PERCENTILE at its
reset value after a core reset must fail the read-back. ``--duration 1.5`` must end
the session after 1.5 s with holds that agree, SIGTERM and SIGINT must each end a
session without a limit with its summary, and a calibration file must be applied
before the parameters are read, through a stand-in of the bring-up module, while a
missing file, a file that the bring-up module refuses and a bring-up module without
``apply_calibration`` must each fail. With every command taking 0.2 ms and a core
reset that makes the session load 20,480 table entries, no more than 0.5 s may pass
between two RESULT_READs (the wall-clock allowance covers a loaded machine and the
model runs beside the session), and a session that reads the result stream only
in its own loop must miss that bound.

The last run gave 241 passed, 0 failed, with the flush test of the limits in `Link
loss and board reset`_ (``test_output_words_not_yet_taken_dropped``) and the cut
record that comes again (``test_cut_record_is_sent_again``) among the passes.

The session also ran through the pipe transport of the top-level testbench against
the RTL (``make top-test-session``), with three holds in agreement and, with one
word of the second marked frame corrupted on the block reader's reads, an input
mismatch in that hold alone (18 passed, 0 failed in the last run).
