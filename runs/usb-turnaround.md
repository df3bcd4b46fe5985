# FT600 bus turnaround counted in FT600 clock edges

The USB unit case `clock_stop_during_receive` failed on bus contention during a 10-cycle FT600 clock stop (README known issue 44, `runs/ci-2.3.md`). The pin engine counted the turnaround between reading and writing in `clk_usb` cycles: two cycles after OE# rose before it drove usb_data, and one cycle after OE# fell before RD# fell. `clk_usb` comes from the USB PLL, which runs on while the FT600 clock stops, and the FT600 sees a change of OE# only at an edge of its own clock.

## Fix

The pin engine now waits, after every change of OE# at the pin, for two beats of the FT600 clock monitor before it drives usb_data (OE# high) or drops RD# (OE# low). The second beat comes from a divider step eight FT600 edges after the first and reaches `clk_usb` at most four cycles late, so at least five FT600 edges have seen the new OE# (Host protocol, FT600 interface). A turnaround now takes 10 to 17 cycles while the clock runs and never ends while it is stopped.

The first version of this fix, run on the unit bench (`make usb-test`), cleared the stop cases but failed `heavy_back_pressure_mixed_traffic`, `clip_read_mixed_traffic` and `access_first_cycle_after_core_reset`, and the cases after the first failure in the same bench inherited its state. Traces of the pins and of the bridge's wait bound showed three causes, each fixed before the next run:

1. Turning on single-cycle conditions. With a turnaround of 10 to 17 cycles, the engine turned to reading on every TXE# stall and back on every RXF# gap, and in the bench's 35% TXE# and 40% RXF# stalls it could turn for hundreds of cycles without moving a word. A turnaround once begun is now always finished, and the engine turns to reading with words still to send only when TXE# has stayed high for 16 cycles.
2. A started command starved. While TXE# stalled often but never for 16 cycles, the engine kept writing, and a REG_READ_REPEAT whose count word was still in the FT600 waited 512 cycles, the bench's wait bound, and the bridge restarted. The command sequencer now tells the pin engine when it reads the rest of a started command (`cmd_open`), and reading then comes first unless RXF# has stayed high for 16 cycles.
3. Reading that could not help. With the transmit buffer full and the sequencer waiting for room, the engine still turned to reading after 16 cycles of TXE# high, and missed the short runs of TXE# low that followed, so no word was taken for 512 cycles. The engine now leaves writing on a long TXE# stall only when the sequencer waits for a new command (`cmd_idle`).

A version in which reading came first whenever the sequencer waited for any command word, not only the rest of a started one, let the transmit buffer wait through long runs of reads and hit the wait bound too; it was not kept.

Three testbenches assumed the old turnaround and were changed: `access_first_cycle_after_core_reset` sweeps the core reset release over 48 points instead of 28, so that the sweep still crosses the command's arrival; the top-level `model_attempt_wrap_stale_done` queues its 510 MODE writes five pairs at a time, because one write at a time took about a video line each, longer than the held 240 x 240 frame; and `usb_clock_runout` times the register write's last word by holding it in the FT600 model (RXF# high) and releasing it at the chosen divider phase, because the start of a read is now tied to the beats and cannot be placed by the command's issue time. None of their checks changed.

## Results

On the working tree before the commit that carries this record, `make -k -j8 test` in its own build folder (23 min 22 s, shared with the unit timing runs below):

```
test clock_stop_during_receive
  receive, stop of  1 cycles:  24 trials,   0 caught,   0 with a wrong outcome, phases 8 of 8
  receive, stop of  2 cycles:  24 trials,  24 caught,   0 with a wrong outcome, phases 8 of 8
  ...
  receive, stop of 20 cycles:  24 trials,  24 caught,   0 with a wrong outcome, phases 8 of 8
  18 commands refused with status 10, 3731 sent again by the resync
PASS clock_stop_during_receive
test heavy_back_pressure_mixed_traffic
  59015 words to the host in 324621 clk_usb cycles
PASS heavy_back_pressure_mixed_traffic
```

`usb-test` passed 42 of 42. That run also failed four formal tasks on their old depths (the covers `reach_tx`, `pause_reach_rx` and `pause_reach_tx`, and the plant `plant_rx_no_late_reset`, which no longer failed within 80 cycles), the top-level cases `usb_clock_runout` and `model_attempt_wrap_stale_done` (on the timing assumptions above), and the plant row `BVM_PLANT_NO_LATE_RESET`, whose named case `clock_stop_during_receive` no longer fails on it: a command read with a copied word fails its check word and the resend completes it. Run alone, that plant fails `clock_stop_during_transmit` (8 of its 820 trials with records lost or repeated or a RESULT_READ that did not finish, in stops of 10, 13, 14 and 16 cycles), which the row now names. Every other target of `make test` passed, `planted-bugs` 10 of 10 rows caught.

The depths were raised (`reach_tx` 48 to 80, `pause_reach_rx` and `pause_reach_tx` 100 to 130, `plant_rx_no_late_reset` 80 to 110, and `bounded_tx` 32 to 48 and `pause_tx` 60 to 68 so that they still reach past the steps at which their plants fail), and these tasks were run alone: covers reached at steps 53 (`reach_tx`) and 104 (`pause_reach_rx`, `pause_reach_tx`), `plant_rx_no_late_reset` failing as required at step 88, `bounded_tx` passing in 159 s and `pause_tx` in 56 s. `proof_rx`, `pause_proof_rx` and `equiv_rx_no_late_check` were run again on the new pin engine and proved. `proof_tx` (6,106 s before) was not run again.

New formal tasks on the pause harness, with both directions live, pauses of any length and the sequencer's hints free, check that usb_data is driven only when the FT600's last two edges saw OE# high, and RD# is low only when an earlier FT600 edge saw OE# low:

| Task | Result |
|---|---|
| `turn_rules` | no failure within 96 cycles (1 s) |
| `turn_proof` | proved unbounded with PDR (2 s, hold of 16 beats) |
| `turn_reach` | both covers (a write after a read, a read after a write) reached at step 63 |
| `plant_turn_in_cycles` | fails as required at step 36 (`BVM_PLANT_TURN_IN_CYCLES`, the turnaround counted in cycles) |

The same plant in the unit bench fails `clock_stop_during_receive`, which `make usb-test-plants` now runs.

The bridge alone (`make usb-ooc`, 150 MHz requested, target 133 MHz), post-route, hold clean:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `clk_usb` MHz | 162.21 | 171.64 | 176.80 | 171.29 |

1,494 LUT4 and 1,059 flip-flops (1,426 LUT4 before, `runs/ooc-2.3.md`). Yosys 0.69, nextpnr-ecp5 0.11.1, SBY 0.68, Verilator 5.046.

The final tree's run of `usb-test`, `usb-test-plants`, `usb-formal`, `top-test` and `lint` and the CI run are recorded in `runs/ci-2.3.md`.
