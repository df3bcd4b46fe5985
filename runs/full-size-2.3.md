# Full-size runs of the release 2.3 work, before the release run

These runs were made on working trees while the bring-up and link-integrity work was being built, each by the target that the release run will use. They decided that the result FIFO of 8,192 words, the poll interval of the Host protocol, the soak and the calibration hold at full size. They are not the release record: release 2.3 is recorded once, from one `make -j8 release` on a clean clone, and none of these figures stands for it.

| Run | Target | Tree | Figures |
|---|---|---|---|
| Design review finding 20, continuous mode | `make top-test-finding20-continuous` | working tree before ec8cb4f | 1920 x 1080, polls every 20 ms just after each record burst, 24 polls, 165 read-backs of 65,536 words (10,368,000 words), 10 frame records, least result FIFO room 5,594 of 8,191 words, `dropped_records 0` |
| Design review finding 20, clip replay | `make top-test-finding20-replay` | working tree before ec8cb4f | 48 polls, 141 read-backs (8,884,224 words), 16 frame records, least room 5,062 words, `dropped_records 0` |
| Soak, 300 scored frames | `make top-test-soak-release` | working tree before ec8cb4f | 1,800 records received, 0 lost in 0 sequence gaps, 0 dropped; faults: 24 FT600 clock stops, 8 one-cycle TXE# pulses, 8 link resets, 9 core resets, 8 board resets, 8 video faults; 29 resyncs; holds agree 25, not scored 2; 1,682 s |
| Full-array memory test | `make sdram-test-full-array` | working tree before 440b880 | every test over 16,777,216 words, 0 errors, 69,314,705 `clk_sdram` cycles (519.9 ms simulated), 128 s wall |
| Calibration at 1920 x 1080 | `make top-test-calibrate-full` | working tree before e1af684, with the run count of MEMTEST_STATUS added to the engine in a private copy (it landed in 8a990cd) | SDRAM window 13 steps from step 9, chosen step 15 at the bench's centre 15; video window 14 steps from step 24, chosen step 30 at the centre 30; one stray CAS-latency-2 mode register set taken at a failing step; the whole array tested at the chosen step; 1,858.62 ms simulated, 2,257 s wall |

The finding 20 runs predate the change that answers a repeated acknowledgement of the last record freed with status 0. In them every poll that found no new record was answered with status 11 (214,148 times in continuous mode and 656 in replay), which freed nothing and dropped nothing. The soak's first 300-frame run failed once on a testbench fault: a resent read answered from the bridge's copy was judged at the time of its resend, and the bench now judges it from its first send. The rerun above passed.

The calibration target failed twice before with the host tool's fixed 600 s wait for the full-array test, which took 518 s of wall time at a load average of 10 and more under heavier load. The tool now takes `--full-wait`, and the target passes 7,200 s.

Not run at full size yet: the 1080p clip sign-off and continuous session of release 2.2 on host protocol version 2, the long continuous run, coverage, the gate-level smoke test, and the four-seed place and route of the release.
