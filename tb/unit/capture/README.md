# Capture unit testbench

`make capture-test` runs the cases of Video capture, Testing, and after them the
code counter and clock step cases below, on source frames 42 to 52 of the
240 x 240 stream. The chroma stream carries 0x1A5 in its active samples and
its own timing codes, which the receiver model (`tb/bfm/bt1120_rx.h`) can
corrupt on one channel alone.

The counters are compared with a reference in the testbench that watches the
words driven to the pins. It counts the codes 3FF 000 000 XYZ of each channel
and those whose syndrome is not 0000, and judges each luma line from one
decodable EAV to the next by the rule of Video capture, Code counters. The
window opens and closes 150 clocks into a line, in the active samples, so that no
code lies near either edge of the window.

| Source frames | Case | Expected |
|---|---|---|
| 42 to 46 | window A open: five correctable luma-only codes in frame 42, two correctable and three uncorrectable chroma-only codes in frame 43, a line 3 samples short in frame 44, an uncorrectable luma SAV in frame 45 | frames 42, 43 and 46 whole, 44 cause 1, 45 cause 3, and at the close 6 luma and 5 chroma code errors, 2054 codes on each channel, 2 lines of the wrong length and 2 frames discarded |
| 46 | a correctable luma code after the window closes | the counters keep the values of window A |
| 46 to 48 | window B opens, and the phase step notice is raised for 2.88 us at row 100 of frame 47, from `clk_ref` edges | counters 0 on opening, frame 47 cause 11 with one clock step pulse, frame 48 whole, and at the close 868 codes a channel, no error and 1 frame discarded |
| 49 | notice for 2.88 us in the vertical blanking | frame 49 whole |
| 50, 51 | notice for 20 us over the start of frame 50 | frame 50 not started, no marker and no pulse, frame 51 whole |

`make capture-selftest` adds two runs of the whole plan to the four of Video
capture, Testing: `+mutate=counts` expects one luma code error more in window A,
and `+mutate=notice` never raises the notice. Each must fail.
