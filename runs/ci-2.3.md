# CI on the release 2.3 work

`.ci/run` ran on a fresh clone of commit ca4d270 with an empty HOME and 15 jobs, while a four-seed place and route (`runs/pnr-2.3.md`) shared the machine. It stopped after 18 min 56 s on `usb-test`, whose case `clock_stop_during_receive` fails on bus contention during a 10-cycle FT600 clock stop (README known issue 44):

```
  stop 10 offset 15 caught: 1 host errors, 0 registers with a value never written, 1 problems: host: cycle 3108622: bus contention: FPGA and FT600 both drive DATA
41 passed, 1 failed
make: *** [mk/usb.mk:76: usb-test] Error 1
```

So that the rest of the suite was judged too, the same `test` target was run on in that clone with `make -k -j15`. It took 16 min 10 s more, and make reported `usb-test` as the only failing target, so every other prerequisite of `test` passed, the new ones among them: `phase-test` and `phase-test-plants` (13 plants caught), `usb-test-plants`, the calibration runs inside `top-test-signoff`, `top-test-soak`, and `planted-bugs` with 10 of 10 rows caught (rows 10 and 11 of this release among them; row 6 is equivalent and not run). The counts of each target are in its own log and were not copied here.

An earlier clone of 500e5ae ended on `lib-formal-record_fifo` at its 1,500 s limit with the machine loaded, because the record FIFO's proof then ran its seven tasks one after another; the tasks now run side by side. A clone of ec8cb4f failed the unpacker and hold monitor benches, which still instantiated the register file with its release 2.2 ports; they were brought up to date in 500e5ae.

CI is red on this commit because of `usb-test`, and its time alone on an idle machine was not measured.

## CI on 33d927e

After the bus turnaround fix (`runs/usb-turnaround.md`), `.ci/run` ran on a fresh clone of commit 33d927e with an empty HOME and 15 jobs, while `make -j8 release` ran on another clone of the same commit. It passed in 32 min 22 s (exit status 0, `CI suite finished`), above the twenty minutes that CI aims at, with the release run sharing the machine. Among its counts:

```
usb-formal: 21 passed, 0 failed
42 passed, 0 failed          (usb-test)
27 passed, 0 failed          (usb-test-plants)
67 passed, 0 failed          (top-test)
planted-bugs: 10 of 10 rows caught
CI suite finished
```

Its time alone on an idle machine was not measured on this commit.

## CI on e0642dd and a8b46e8

`.ci/run` on fresh clones of e0642dd (29 min, beside a release run and a gate-level build) and of a8b46e8 (31 min, beside the release run of `runs/release-2.3.md`) failed at `lib-formal-record_fifo`, whose proof reached its 1,500 s limit (`lib-formal: record_fifo failed (status 124)`); the same proof took 833 s in the run on 33d927e above. Make stopped there, so the later targets of those runs were not judged. The two commits change only testbenches and documents against 33d927e. CI alone on an idle machine was not run on these commits (README known issue 50).
