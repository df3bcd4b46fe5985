# Frame-store models for release 2.3

The frame-store model's design run took 198 s of its 300 s limit alone in the release 2.2 run and 180 s to 290 s with the machine shared. On this session's machine, with a load average of 13 to 27 from other runs, the release 2.2 model took 272 s and then 328 s, over the limit. The release 2.3 plan asked for at most half the limit without dropping a rule and without raising the limit, and for the memory test mode in the models.

## Cause and fix

The verifier stored every rotation of the recording attempt numbers as a separate state, although the model's rules depend only on their order and the attempts cycle over 1 to 3. It kept the replay count in every mode, although only the clip modes read it, and a ghost flag for the liveness property "reader keeps delivering" held a second copy of the quiet states on which the single-threaded liveness pass works. The model now numbers the current attempt 1 and renumbers the older ones, chooses the replay count when a clip mode is entered and leaves it undefined elsewhere, and states the liveness property without the ghost flag. That property is now stronger: a grant must be reachable from every quiet state, where it asked for one grant only. It was seen to fail once on a planted fault (clip grants stopped in quiet replay). No rule or invariant was removed, and every planted bug of the model is still caught by the same check as before.

| Change | States | Run (search) | Load average |
|---|---|---|---|
| release 2.2 model | 27,150,264 | 272 s (75 s), then 328 s (151 s) | 13 to 18, then 19 to 27 |
| with `--pack-state off` | 27,150,264 | 266 s (114 s) | 9 to 22 |
| current attempt numbered 1, older ones renumbered | 9,196,816 | 111 s (58 s) | 19 |
| no ghost flag for "reader keeps delivering" | 8,152,560 | 121 s (79 s) | 24 to 34 |
| replay count chosen at the entry into a clip mode | 3,288,908 | 64 s (35 s) | 24 to 31 |
| final, alone, twice | 3,288,908 | 44 s, 44 s | 16 to 25 |
| final, in `make model`, twice | 3,288,908 | 52 s, 30 s | 26 to 29, then 8 to 29 |

The rumur options tried (state packing, set capacity, thread count) changed the time only as much as the load did, so the defaults stay.

## Memory test mode

The memory test mode is checked in a third model, `model/proto/memtest.m`, and beside the hold in `model/proto/hold.m` (Frame store protocol, Memory test model). The memory test model has 49,180 states and checks that the engine never runs beside the writer, the reader, a grant on its way, a read-back or a marked grant, that nothing is held once the waits are over, that nothing stored before a run is delivered or read back after it, that a lost number holds no other frame and that a mode change restarts the chain, with liveness of the run's start, the reader and every read-back. Its 11 planted bugs and the hold model's 2 new ones are caught. The hold model grew from 2,860,060 to 4,289,288 states (33 s, 88 s in the first run).

`make model` on the tree of commit da45998: 42 passed, 0 failed, in 5 min 19 s with the load average at 8 to 29 (8 min 38 s at 26 to 29 in the first run). Every run stayed within its 300 s limit; the slowest were the hold model's liveness runs of planted bugs, up to 83 s.

## Left out and weak

The memory test model leaves out clip record, hold levels 2 and 3, slot numbers, the register behind the ready bit of MEMTEST_STATUS, the cycle after leaving the mode in which the bridge still sees it, bursts already taken, the mode register reload, the separate crossings of MODE and the start, and the status registers. No testbench yet runs the model's counterexamples by name (`cex_memtest_*`, `cex_hold_test_*`), although the speed bridge's memory test entry cases cover the same entries. The writer and reader rules are copied between the three models, because rumur has no include.
