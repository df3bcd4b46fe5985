# USB link: short FT600 clock stops and resets in a command

The bridge now takes the link down when the FT600 clock monitor's beats in `clk_usb` come late (design review
L7), and after every link or board reset it drops the words that the FT600 still holds until RXF# goes high
(design review L6). The top-level testbench was changed to follow the host procedure of USB link loss in the Host
protocol document at power-up and whenever the link returns: the host forgets its own side only and reads FPGA_ID,
again after every 20 us time-out, until it is answered. It no longer empties the FT600 model's queue, which had
hidden L6. Five new cases exercise both fixes through the FT600 model alone. The runs used the uncommitted working
tree on commit a0efb1c, including the record check word of the result frames, with seed 1 and the folder
`build/toplink`.

## Results

`make BUILD=build/toplink top-test` took 84 s with 8 cases at a time and ended with `33 passed, 1 failed`, the
failure being the testbench fault described below.
`make BUILD=build/toplink top-selftest` took 19 s and ended with `8 passed, 0 failed`, every plant caught by its
own check. Each check of the new cases was also seen to fail once, either on a plant below or on a copy of the
case file with that check's expected value changed. The check that answered writes come first in the batch was
never reached, because no write was answered.

| Case | Stops or cuts | Result |
|---|---|---|
| `usb_glitch_commands` | 3, 5 and 20 cycles with RD# low in a batch of six REG_WRITEs | passes. No write was answered before the link reset. PROBE_SELECT read 0x00000000, 0xc0de0306 and 0xc0de1401, the old value twice and the first write of the batch once |
| `usb_glitch_records_long` | 20 cycles at a record end, a first word, 21 and 38 words in | passes. The record cut at its first word came again whole, the two cut later were lost with a gap of one |
| `usb_glitch_records_short` | 3 and 5 cycles at the same four points | failed once on a testbench fault, see below, and passes since |
| `usb_lock_loss_mid_command` | lock drop after two words of 0x00102001 to 0x0020, then of 0x00342001 to PROBE_SELECT | passes. No answer to either cut write, the first FPGA_ID read of each resync answered, both registers unchanged |
| `usb_board_reset_mid_command` | button after two words of 0x00342001 to PROBE_SELECT | passes. Six FPGA_ID reads unanswered, PROBE_SELECT 0, records from sequence 0 again |

The 29 cases that existed before pass with their purpose unchanged. The expectations that changed are these. A
host command after power-up or a link loss is now preceded by the resync, so the first REG_READ of FPGA_ID in
`bring_up`, `usb_clock_loss` and `usb_clock_runout` comes only after an answered resync read. The words of the
register write that `usb_clock_runout` freezes on the pins now stay in the FT600, and PROBE_SELECT must still hold
its old value after the bridge has dropped them. The first record after a board reset must again have sequence 0.

## The failure, and its cause in the testbench

With a 5-cycle stop right after a record's last word and TXE# low, the first run failed:

```
FT600 clock stops for 5 cycles, clk_usb and the USB PLL lock run on
link dropped after 2 words of map record of scale 0 of frame 9 (generation 1) (sequence 54), 1 FT600 cycles after its first word, which the host gives up
FAIL at 15445.432 us (core cycle 772271): sequence gap 54 to 55 after the record 54 cut by the link loss 1 FT600 cycles after its first word, but the bridge never confirmed its first word
```

A run of the same case with the bridge's record events printed showed that the design followed the USB link
loss table. Record 54 went out whole with its check word before the stop, the frame mark and sequence of record
55 were lost in the stop, the FT600 took two more words of record 55 after the clock returned, the link reset
followed, and record 55 was sent again whole after the resync. The testbench's cut check took the last record
that the host parser had opened as the cut one whenever two or more words followed the last whole record, so it
blamed record 54. Since a hole can leave words after a whole record without a frame mark, the check now counts
the records that passed their check word and takes the cut record's sequence number from the model when the
host never saw its frame mark. After that change the case passes: `make BUILD=build/lead top-test` ended with
`34 passed, 0 failed` (8 records cut, 4 sent again whole, 4 lost with a gap of one).

On the tree before the record check word, the same stops gave the host records with a hole in them, one of
them counted as whole (`record 42 (sequence 42) ... word 18 ... model 0x00000000 design 0xa55a0000`).

## Planted faults

Each plant was built into its own bench under `build/toplink/plants` and run on the five new cases,
`usb_clock_runout` and `usb_clock_loss_record_tail`.

| Bench | Failing cases | First failure of the case it aims at |
|---|---|---|
| design | none (the testbench fault above aside) | |
| `BVM_PLANT_NO_DRAIN` | all seven | `header 0x2101, expected op 1 tag 0x66` and `PROBE_SELECT reads 0x8000106c ... which the host never wrote` in `usb_lock_loss_mid_command`. Every case fails first at power-up, where FPGA_ID reads that waited through the link reset are answered |
| `BVM_PLANT_NO_LATE_CHECK` | `usb_glitch_records_short` only, with the testbench fault above | none, see below |
| `bvm_reset_ctrl.sv` without `usb_clock_late` in the link reset | `usb_glitch_commands`, `usb_glitch_records_short`, `usb_glitch_records_long` | `no USB link reset after the 3-cycle stop at the record end`, and `header 0x0302, expected op 2 tag 0x5f` in the batch of writes |

`BVM_PLANT_NO_LATE_CHECK` passes the late beat on to the pin engine, but `usb_clock_late` asserts the link reset
asynchronously in the cycle in which it rises, one cycle before that beat, so the plant changes nothing that the
ports can show. Its transcripts equal the design's. The copy of the reset control that leaves the flag out of the
link reset shows the L7 fault instead, and on the tree before the record check word it failed the same three
cases with the same counts whether or not `BVM_PLANT_NO_LATE_CHECK` was added.

## Not checked

Only seed 1 was run. The FT600 model raises RXF# between any two words, so the testbench switches its gaps off from
a link loss to the end of the resync, and the drop is never seen ending at a packet boundary. No write of
the batches in `usb_glitch_commands` was answered before its link reset. A stop among the responses would fail
that case, although the Host protocol document allows a cut response to take words from the next one. A stop of 1 or 2
cycles, which the document says is not always caught, was not run.
