# Formal check of the USB word confirmation

The pin engine counts a received word, and a record's first word, only at the second beat of the FT600 clock
monitor after it (Host protocol, USB link loss). The checks in `formal/usb` were written to show that this never
lets a word count when no FT600 edge has followed it, and that counting at the first beat does.

## First harness: two clocks

The first harness ran the real monitor and pin engine on two clocks made from sby's global clock, `clk_usb` and
the FT600 clock at one period with a phase that the solver chose, and stopped the FT600 clock at a free step.
Three faults in the harness came out before any result meant something:

| Run | What happened | Cause |
|---|---|---|
| PDR proof passed in seconds | every cover unreached within 80 steps | `(* anyconst *)` on the phase offset is dropped by `read_slang`, so the FT600 clock never rose; the offset became a register holding its free initial value |
| PDR proof failed at step 23 | the receive count of the harness held a value from before the reset | the harness counters now reset with the design |
| PDR proof failed at step 65 | a word sampled on the last edge counted as real but not yet pushed | the property compares against the pointer plus the word being pushed |

After that both one-beat plants failed as required (`abc bmc3`, steps 95 and 103), but the proof, a cover run and
a run of each direction alone had not finished after 20 to 40 minutes, because each step of the global clock is
two solver steps and a beat is 64 of them.

## Second harness: one clock

The harness now models the FT600 clock in `clk_usb` cycles: one FT600 edge a cycle until it stops for good, the
divider's top bit toggling on every eighth edge, and the beat reaching the pins 2 or 3 cycles after the toggle,
chosen per toggle. A first tight run of the transmit property failed at once: the FT600 model raised TXE# for one
edge only, so a word was refused while the next one was taken, which the pin engine assumes never happens (README
known issues). TXE# now stays high for at least two edges once it rises.

| Task | Engine | Result | Time |
|---|---|---|---|
| `bounded_rx`, 48 cycles | abc bmc3 | pass | 3.9 s |
| `bounded_tx`, 32 cycles | abc bmc3 | pass | 31.6 s |
| `reach_rx`, `reach_tx` | smtbmc | every cover reached (steps 10 to 37) | 1.4 s, 2.9 s |
| `plant_rx_one_beat` | abc bmc3 | fails as required, receive property, step 13 | 1.5 s |
| `plant_tx_one_beat` | abc bmc3 | fails as required, transmit property, step 12 | 1.6 s |
| `proof_rx`, unbounded | abc pdr | proved, with the lemmas below | 57 s |
| `proof_tx`, unbounded | abc pdr | proved, with the same lemmas | 7,009 s |

Without lemmas, PDR had not decided the receive property after 68 minutes or the transmit property after 42
minutes, and both runs were stopped. The lemmas, which the proof also has to
prove, say that a toggle travels alone through the beat delay, that the divider stands at most i steps past a
toggle in stage i, that no beat is on its way between a beat and the next cycle in which the FT600 clock runs, and
that the receive snapshot taken at a beat is real once the clock has run after it. With them PDR proved the
receive property in 57 s. The transmit property took 7,009 s of the 7,200 s that `make usb-formal-proof` allows,
because PDR had to find the facts about the transmit buffer itself (one first word among the words not yet
taken, and where the words at the pins sit in it). Both proofs ran on the tree of commit 3532b24, whose pin
engine and harness are those of release 1.1. The transmit proof is too long for CI and close to its own time
limit, so a change to the pin engine can leave it undecided.

## Pause harness: a clock that stops and runs again

The late-beat check (`bvm_usb_beat_check`) and the drop after a reset were added to catch a stop of the FT600
clock that the USB PLL rides through (design review L6 and L7). A second harness, `usb_pause_formal.sv`, lets the
FT600 clock pause at any cycle for any number of cycles and any number of times, and run again with the PLL
keeping its lock and phase. A pause that ends must have lasted at least 3 cycles, because the specification
allows the check to miss shorter ones. The beat passes through `bvm_usb_beat_check`, and the pin engine is reset
by a `bvm_reset_sync` fed by the board reset or `usb_clock_late`, as in the reset control. The properties: no
received copy is counted before the reset clears it, no first word accepted in a paused cycle is reported taken,
no word is pushed after a reset before RXF# has been sampled high, and the beat check's rules (`beat_rules`).

| Task | Engine | Result | Time |
|---|---|---|---|
| `pause_rx`, 80 cycles | abc bmc3 | pass | 47 s |
| `pause_tx`, first at 48 cycles | abc bmc3 | pass, but the transmit plants fail only at steps 54 and 55 | 40 s |
| `pause_tx`, 60 cycles | abc bmc3 | pass | 380 s in CI |
| `pause_reach_rx`, `pause_reach_tx` | smtbmc | a pause caught with a copy held, and words counted after the link returned | 12 s, 20 s |
| `beat_rules`, first version of the check | abc pdr | fails at step 133: the flag fell after 15 beats in time | 18 s |
| `beat_rules`, check counting only beats in time | abc pdr | proved | 16 s |
| `plant_no_drain` | abc bmc3 | fails as required, step 28 | 1 s |
| `plant_rx_no_late_reset` | abc bmc3 | fails as required, step 48 | 4 s |
| `plant_tx_no_late_check`, 64 cycles | abc bmc3 | fails as required, step 55 | 14 s |
| `plant_rx_pause_2` | abc bmc3 | fails at step 39, as the specification predicts for a 2-cycle pause | 1 s |
| `plant_tx_pause_2`, 64 cycles | abc bmc3 | fails at step 54 | 23 s |
| `plant_beat_rules` | abc bmc3 | fails as required, step 12 | 1 s |
| `pause_proof_rx` | abc pdr | proved, with the check counting only beats in time | about 100 s |
| `equiv_rx_no_late_check` | abc pdr | proved: passing the late beat on changes nothing on the receive side | 100 s |
| `plant_tx_no_late_reset` | abc bmc3 | fails as required, step 39, outside CI | 821 s |

CI runs the bounded tasks with a hold of 2 beats, so that the link first comes up about 25 cycles after reset
rather than about 135. The hold sets only how long the link stays in reset. The proofs and `beat_rules` keep
the design's 16 beats. The two transmit plants first failed only beyond the 48 cycles that `pause_tx` had, so the
plants and `pause_tx` now run to 64 and 60 cycles. A run of `pause_tx` to 64 cycles passed in 1,145 s
(with the CI suite and the release run sharing the machine), too long for CI.

`make usb-formal-proof` ran once more on the working tree between commits a0efb1c and f08a29c, whose pin engine
is that of f08a29c (the drop after reset added), with the four proofs side by side in pairs. `proof_rx` was proved
in 41 s and `proof_tx` in 6,106 s of its 7,200 s. `pause_proof_rx` was proved in 100 s, and again in 82 s after
the beat check's last change (commit f08a29c). `pause_proof_tx` was stopped by its 7,200 s limit undecided, as it
had been after 4,500 s in an earlier run, so the transmit side of the pause harness rests on the bounded check to
60 cycles and the run to 64 cycles above. The target therefore fails, and an undecided proof counts as a miss.
