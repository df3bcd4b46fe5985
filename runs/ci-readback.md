# CI runs of the clip read-back

Each run is `.ci/run` on a fresh clone with an empty HOME and 15 jobs.

| Commit | Time | Result | Cause and fix |
|---|---|---|---|
| 7b6109b | 5 min 7 s | failed | `make four-state` stopped the suite: Icarus refused the read-back reader's `state <= granted ? DRAIN : IDLE`, an enum assignment from a ternary (`This assignment requires an explicit cast`). Verilator and Yosys had accepted it. Commit 041284f writes it as two branches |
| 041284f | 11 min 27 s | passed | a full-size sign-off run shared the machine. Planted-bug row 8 took 603 s |
| 0a60ad9 | 17 min 31 s | failed | the release of the same commit shared the machine, and planted-bug row 8 hit the 900 s time-out of `tools/mutate.py`. The mutant (`if (!(keep_word))` in the reader) leaves an answer without its last word, and every later read-back of the speed bridge's testbench then waited out its own limit of 3,000,000 cycles behind it. Commit 6d73917 gives up the later read-backs of a run once one answer has neither ended nor been cut |
| 6d73917 | 7 min 19 s | passed | no other run on the machine. The mutant of row 8 now fails `sdram-test` in about 100 s. `make top-test` ran 53 cases, and the planted-bug table caught 7 of its 7 rows that are not marked equivalent |

```
readback: no end to the answer within 3000000 cycles, later requests are not sent
67 passed, 48 failed
```

The line above is the speed bridge's read-back run on the mutant of row 8 after the
fix, run by hand outside the planted-bug tool.
