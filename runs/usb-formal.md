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
