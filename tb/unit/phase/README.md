# Phase stepper testbench

The testbench runs both instances of `bvm_phase_stepper` in Icarus against the
EHXPLLL model of the pin-level testbench (`tb/pins/ehxplll_model.sv`). The two
PLLs are set up as in `bvm_top`, and the steppers drive their dynamic phase
ports, the video instance (PERIOD_STEPS 32) on CLKOS of `pll_video` and the SDRAM
instance (PERIOD_STEPS 48, SELF_REFRESH 1) on CLKOS2 of `pll_sys`. `clk_ref` is
CLKOS3 of `pll_sys`, as on the board. A model of the speed bridge's side of the
self-refresh handshake answers the SDRAM instance with random entry and exit
times, and its clock counts as safe to step only while it is in self-refresh or
in reset, because CKE is low then.

You run it with

```
make phase-test          # lint, then the bench on the RTL, about two minutes
make phase-test-plants   # a behavioural stepper, clean and with thirteen planted faults
```

Outputs go to `$(BUILD)/phase`. `PHASE_SEED=N` changes the random sequence,
`+writes=N` on the simulator its length (400 by default).

## Sequence

Writes come as one-cycle pulses in `clk_ref`, never while the board reset is
asserted. The board reset resets the handshake model only, because the stepper
has none.

| Case | What is written |
|---|---|
| single steps | 1, 0, then 31 and 47, then 0, so that a step crosses the end of the range each way |
| half a period | 16 and 24, where both ways are equally short |
| the shorter way | 30 and 3, then 5 and 40 |
| no move | the applied offset again, which must make no step |
| writes while busy | a far target, another one 30 cycles later, a third one 3 cycles after that |
| every offset | every value in turn, 2 cycles apart |
| board resets | a reset while the request waits for the acknowledge, while acknowledged with steps made, while PHASESTEP is high, and while the acknowledge falls |
| random | 400 writes to either stepper with random gaps, one in ten events a board reset of 0.2 to 5 us at a random time |

After each case and at the end the testbench waits for both steppers to be idle
and requires target, applied offset, the PLL model's phase and the rising edges
of `clk_video` and `clk_sdram_pin` (within 5 ps, behind the unstepped output of
the same divider) to agree with the last write.

## Checks

The checks run on every `clk_ref` cycle and on every edge of PHASESTEP.

| Check | Fails when |
|---|---|
| applied | the applied offset differs from the PLL model's phase, except by the step just taken for at most 2 cycles while busy, or differs from the last write while idle |
| target | the target does not read the last write 3 cycles after it |
| select | PHASESEL is not 00 (video) or 01 (SDRAM) at a step, or the model counts a step of another output |
| direction | a step does not go the shorter way round towards the target of one of the last 8 cycles |
| self-refresh | PHASESTEP rises or falls while the acknowledge or the request is low or the SDRAM clock is not held |
| handshake | the request rises with the acknowledge high, or falls before it rose |
| notice | the video notice rises less than 40 ns before PHASESTEP, falls less than 80 ns after it, stays high while idle, or the SDRAM instance raises it |
| unknown | an output of the stepper is unknown |
| progress | busy for 100 (video) or 400 (SDRAM) cycles without a step |
| PLL models | an unknown level on a dynamic phase port after configuration, PHASESEL naming CLKOP, or a breach of the model's assumed step timing |
| lag | an output edge is more than 5 ps from the build-time phase plus the applied offset |

The 40 ns and 80 ns notice margins are the least that capture needs with its
two-stage synchronizer and pipeline, and the bench prints the margins that it
measured. The video-side requirement of the frame discard is tested in the
capture testbench.

A board reset drops the acknowledge at once, and the stepper sees that only
through its synchronizer, while a pulse that is already high cannot be taken
back without making the step. A PHASESTEP edge within 120 ns of an acknowledge
that fell in a reset, or the falling edge of a pulse that rose in that window,
is therefore allowed while the SDRAM clock is still held, and counted in the
summary. Whether the clock has settled before the controller lets CKE rise is not
checked here.

## Planted faults

`make phase-test-plants` compiles the behavioural stepper
(`stepper_reference.sv`) in place of the RTL. It must pass clean, and each
plant must fail its own check.

| Plant | Fault | Check |
|---|---|---|
| `count_early` | the applied offset moves before the pulse | applied |
| `feedback` | PHASESEL selects CLKOP | select |
| `no_ack` | the SDRAM instance steps without waiting for the acknowledge | self-refresh |
| `long_way` | every step goes the longer way round | direction |
| `direction` | PHASEDIR inverted | applied |
| `late_select` | PHASEDIR changes with the falling edge of PHASESTEP | PLL models |
| `notice_late` | the notice rises with PHASESTEP | notice |
| `notice_stuck` | the notice stays high after a move | notice |
| `drop_write` | writes while busy are lost | target |
| `no_ack_fall` | a new request before the acknowledge has fallen | handshake |
| `stall` | the SDRAM instance never leaves its wait for the acknowledge | progress |
| `unknown_dir` | PHASEDIR is driven unknown | unknown |
| `+pll_frozen_phase` | the PLL model counts steps without moving any edge | lag |
