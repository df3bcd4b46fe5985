# Frame store format, CKE after an SDRAM reset, and torn survivors of a domain reset

Three faults of the FPGA side were mended together, each with a test that failed
before the mend. The tests were written from the documents, apart from the RTL.

## Frame reader stall after a format change

The speed bridge derived the words per line from the width as soon as the bundle
delivered it. The reader took the burst count and the line count at its grant but
reloaded the line length at every line end, so a VIDEO_FORMAT write while it read
a frame left the frame's words out of step with its bursts, and it waited in READ
until an SDRAM-domain or board reset. The writer reloaded the same way and aborted
a frame that capture kept in the old format.

The first mend, that both take the line length at the frame's start, passed
`video_format_mid_read` but not `format_change_mid_frame`. A frame stored whole at
240 x 240 and granted after the write was read at 288 x 256, with 5,376 stale words
of the slot, and only the bench's data-path check caught it, because the model saw
the same pixels. Each slot now keeps the line length, the line count and the
bursts that the writer stored, reported with `wr_done`, and the reader takes them
from that table. A version that published the three from the bridge's 13-cycle
burst multiplier made the writer drop the first frame after a format change, and
the SDRAM unit case `readback_bandwidth` failed ("a whole 1080p frame delivered");
the writer now counts its own bursts and the multiplier is gone.

## CKE after an SDRAM-domain reset

`cke_now` depended only on the maintenance state, which the reset returns to
running, so CKE rose three cycles after the release. The controller now holds CKE
low for 300 cycles (2.25 us) after every reset and starts the 26,667-cycle
power-up wait when CKE rises.

## Torn registers at a domain reset

The result FIFO's published end, sequence count and write pointer, the input CRC
table, HOLD_CRC and HOLD_INFO and the APB master's state take enables from logic
that `rst_core` clears between two edges. The sequencer now warns the core domain
of its own reset, and `core_warned` closes those enables from at least three
cycles before the reset until `rst_core` has come through a synchronizer. A
first version held them closed until the warning fell after SETTLE_CYCLES, and
`first_cycle_access` failed: block reads 8 to 20 cycles after the reset were
answered with status 1.

`make reset-survivors` finds every register and memory of this class from the
structure of the design. On the old RTL it flagged 154 pairs. Reading them found
two more faults beyond the issue: the video event counters (mended with one flop
per capture flag) and the result FIFO's `rd_taken` under a USB link reset, which
could be loaded torn on the edge where the bridge's sequencer, reset from the same
net, set `CMD_FREE`. The bridge's logic now takes the link reset through two
`clk_usb` flops, and only its pin registers take it at once.

## Results

| Check | Before (RTL of release 2.3) | After (commit 9abd26e) |
|---|---|---|
| `video_format_mid_read` | FAIL, FRAMES_READ 2 to 2, STORE_STATUS 0x31 in 59 of 59 reads | PASS, 4 frames scored in 6 ms |
| `format_change_mid_frame` | FAIL, no frame at 288 x 256 within 3,869 us | PASS, first record 3,555 us after the writes |
| CKE after an SDRAM-domain reset (every case) | 0.030 us, 0 of 68 cases passed | 2.288 us |
| `sdram_reset_cuts_pin_step` | FAIL | PASS, CKE high 26,669 cycles before PRE all |
| enables at every core reset, `core_reset_at_record_start`, `_end`, `core_reset_mid_record` | FAIL, `start` and `write_data` high when `rst_core` asserted | PASS |
| `make reset-survivors` | 154 flags without a guard | 151 flags accepted, 0 failures |
| `make top-test` | | 72 passed, 0 failed |
| `make sdram-test`, `usb-test`, `usb-test-plants`, `usb-formal` | | all runs passed; 42, 27 and 21 passed |
| reset testbench | | 12 passed; `BVM_PLANT_RESET_NO_WARN` fails the new core warning check |

Out of context (seed 1): the USB bridge reached 170.47 MHz against 133, 1,611
LUT4. The speed bridge reached 192.16 MHz against 178 with the multiplier,
176.18 MHz with the slot table read straight into the reader's counters (path
`u_manager.reader_slot` to `slot_format` to the reader, 12 LUT levels), and
189.97 MHz, 4,061 LUT4, with the table read registered.

Not checked: the guards of the reset survivor table other than the core
warning's enables rest on reading the RTL. No committed case raises `crc_write`
or `hold_scored` at a core reset (both were seen to fail in temporary builds of
the check). The two cycles in which the USB bridge's logic lags its pins behind a
link reset are not aimed at.
