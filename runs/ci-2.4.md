# CI of release 2.4

`.ci/run` ran on a fresh clone of commit 0667675 with an empty HOME and 15 jobs,
with no other run on the machine, right after the release run of
`runs/release-2.4.md` had ended. It passed in 8 min 4 s (exit status 0,
`CI suite finished`). Among its counts:

| Target | Result |
|---|---|
| `reset-survivors` | 151 flags accepted, 0 failures; its selftest 6 passed |
| `top-test` | 72 runs, 72 passed, 0 failed |
| `usb-test`, `usb-formal` | 42 passed; 21 passed |
| `lib-formal` | record FIFO proof 318 s of its 1,500 s limit |
| `planted-bugs` | 10 of 10 rows caught |
| `top-test-soak` | 5 passed, 0 failed |

A first start of `.ci/run` under `env -i` with a bare PATH stopped at once: the
system `python3` has no docutils and refuses `pip install` as an externally
managed environment. With the machine's own PATH and an empty HOME it ran as
above. CI beside a release run was not measured on this commit.
