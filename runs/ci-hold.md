# CI runs of the held frames

`.ci/run` ran on a fresh clone of commit 45a6b8f with an empty HOME and 15 jobs,
while the first release attempt of that commit shared the machine. It passed in
20 min 31 s (`CI suite finished`, exit 0). Against the CI run of release 2.1 (7 min
19 s with the machine to itself) it adds the hold unit tests, the two continuous
sessions of `make top-test-signoff`, seven top-level cases and planted-bug row 9,
and the release ran beside it, so this time is not a measure of CI alone.

| Target | Result |
|---|---|
| `slot-test` | 88 passed, 0 failed, with 504,194 random cycles with holds and the same stream again with the level at 0 |
| `slot-test-mutants` | 26 of 26 mutants caught, 14 of them in the hold rules |
| `sdram-test` | every run passed, the held-frame run 81 passed twice (flops at zero and at random values) and its 1080p bandwidth case 7 passed; `sdram-negative-hold` 10 of 10 plants caught |
| `unpacker-test`, `hold-test` | 13 and 6 passed; 8 of 8 hold monitor plants caught |
| `usb-test` | 34 passed |
| `top-test` | 60 passed, 0 failed, the seven hold cases among them |
| `top-test-signoff` | the clip sign-off as before, then the session with three holds (`holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0`) and the session with one word corrupted on the block's read of the second marked frame (`holds: agree 2, input mismatch 1`) |
| `host-test` | 183 passed |
| `planted-bugs` | 8 of 8 rows caught; row 9, drawn in the slot manager's hold logic (`mark_end` with `&&` swapped for `||`), caught by `sdram-test` in 576 s |

Commit 2f2bfe4 changes only the top-level testbench after this run. The full-size
session of the first release attempt failed in the testbench: the host read
HOLD_INFO valid after the marked frame's frame record had ended on the result
port but before the host had received it, and the testbench took the valid bit
only from the record's arrival at the host. The testbench now also accepts a
marked frame whose frame record the model has sent and the host has yet to
receive, unless a HOLD_REQUEST write came after it. On that commit `make
top-test` (60 passed), `make top-test-signoff`, `make top-selftest` (21 of 21 planted faults caught)
and `make top-test-session-full` passed in a build folder of the working tree.
`.ci/run` then ran on a fresh clone of commit 9b1e76f, which holds the release
commit 2f2bfe4 and the release records, with an empty HOME, 15 jobs and no other
run on the machine. It passed in 10 min 16 s (`CI suite finished`, exit 0), with
`planted-bugs: 8 of 8 rows caught` and `top-test` at 60 passed, 0 failed.
