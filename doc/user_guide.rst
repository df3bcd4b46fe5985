User guide
==========

Host tool
---------

The host tool is a Python 3 package, ``bvm_host``, in ``host/``. It uses the
standard library only, so you run it from that folder (or put the folder on
``PYTHONPATH``) with no installation step. It speaks the protocol of the Host
protocol document: it encodes commands, checks every response against the command
that caused it, reads the result stream with its sequence check, decodes records,
loads contrast tables and reads the trace buffer.

The FT600 vendor driver is not available on this machine, so the tool has no
working FT600 transport. It talks through two files or named pipes instead, one for
words to the FPGA and one for words from it, with the low byte of each 16-bit word
first. A relay program on a machine with the driver, or a simulation, sits at the
other end. ``--ft600`` exists only to say that the driver is missing.

Command line
~~~~~~~~~~~~

.. code-block:: text

   cd host
   python3 -m bvm_host --write TO_DEVICE --read FROM_DEVICE COMMAND ...

============================================  ==============================================================
Command                                       Does
============================================  ==============================================================
``read ADDRESS``                              one REG_READ, prints the value
``write ADDRESS VALUE``                       one REG_WRITE
``repeat ADDRESS COUNT``                      REG_READ_REPEAT, one value a line
``results [--count N] [--max-words N]``       reads records until the FIFO is empty (or N records), prints each and the sequence gaps
``contrast [--scale S] [--file F]``           loads a contrast table into the shadow and writes COMMIT
``trace ADDRESS SAMPLES``                     reads 72-bit trace samples from a data port
``decode FILE``                               decodes a file of 32-bit record words, such as ``bvm_model -o`` writes, without a device
============================================  ==============================================================

Numbers take a ``0x`` prefix for hex. The tool exits with status 1 and a one-line
message on a protocol, transport or register error. For example, a write to a
read-only register prints ``write 0x8000: slave error (PSLVERR)``.

``results`` refuses a ``--max-words`` below 1,032, because a smaller budget could
hold back the largest record for good.

``contrast`` takes a text file of 1,024 entries, one a line, decimal or hex, with
``#`` comments. Without ``--file`` it loads the default table of the Specification.
``--scale 7`` (the default) writes every scale at once. The load first waits up to
one second for ``COMMIT`` to read 0, because the block refuses shadow writes while
a commit is pending, and a commit completes only when a frame passes the frame
barrier. Add ``--no-commit`` to load without arming the swap.

The trace buffer is not built in this version, so ``trace`` has no fixed data port
address. It reads three words per sample and assembles them low word first, taking
the probe word from bits 63:0, ``dbg_phase`` from bits 68:64 and ``dbg_mark`` from
bits 71:69. That layout is assumed until the trace buffer's registers are defined.

Library
~~~~~~~

.. code-block:: python

   from bvm_host import Device, FileTransport
   from bvm_host import contrast

   device = Device(FileTransport("to_device", "from_device"), timeout=1.0)
   print(hex(device.read(0x8000)))
   device.write(0x8004, 0x0001)
   contrast.load_table(device, contrast.default_table(), scale=7)
   for record in device.results(max_words=4096):
       print(record.describe())
   print(device.sequence.gaps)

============================  ===================================================================
Name                          Use
============================  ===================================================================
``Device.read``, ``write``    one register access, raising ``SlaveError`` (status 1) or ``CoreInReset`` (status 2)
``Device.read_repeat``        n reads of one address, split into commands of at most 65,535
``Device.result_read``        one RESULT_READ, returns decoded ``Record`` objects
``Device.results``            iterates over records until the FIFO is empty
``Device.sequence``           ``SequenceTracker`` with the gaps seen so far, as (expected, received)
``decode_record``             decodes one record and checks its magic, version, type and length
``split_records``             splits a word list into records by their lengths
``ResponseDecoder``           the protocol parser, for your own transport loop
``MemoryTransport``           answers commands with a Python function, for tests and replays
============================  ===================================================================

A ``CoreInReset`` error on a write means the write was not made, except when the
core reset began while the write was in flight (for example a write to
``SOFT_RESET`` bit 2). Read the register back when the outcome matters.

Tests
~~~~~

``make host-test`` runs the host tests and ends with a line such as
``32 passed, 0 failed``. They need the model tools (``bvm_gen`` and ``bvm_model``),
because one group decodes the records that the C++ model writes for a test case
and requires the text to match the model's own dump line for line. A missing tool
fails the run rather than skipping it. The other tests run against ``SimBridge``,
a protocol-level stand-in for the bridge, register bus and result FIFO in
``host/tests``, and one test runs the command line over two named pipes.
