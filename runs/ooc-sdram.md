# SDRAM controller and speed bridge, out-of-context timing

The controller, arbiter, frame writer and frame reader were timed alone with
`make sdram-ooc` (Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 177`).
The target is 177 MHz, about a third above the 133.33 MHz of `clk_sdram`. The
pin registers are built as fabric flops in this run (`read_slang -U SYNTHESIS`),
because I/O cell flops cannot be packed without I/O buffers, so the paths into
the I/O cells are not timed here.

## First run and fixes

The first version picked each SDRAM command in one cycle from the live request
of the writer or reader, compared the request's row with the open row, and fed
the command straight into the bank timers. It reached 96.5 MHz:

```
Info:   clk-to-q  0.40  0.40 Source u_writer.request_slot_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  7.36 Source u_ctrl.cmd_LUT4_Z.F
ERROR: Max frequency for clock 'clk': 96.49 MHz (FAIL at 177.00 MHz)
```

The fixes, each found from the next critical path:

* The arbiter holds its request in a register, and its grants reach the writer
  and reader one cycle later. The cycle after a grant loads nothing, so a stale
  request is never taken twice.
* The controller applies each command to its bank state one cycle later, builds
  the issue conditions per bank in one register stage and per transfer in a
  second, and issues nothing but a scheduled column command in the two cycles
  after any command. The timers are loaded with their spacing less three, so the
  SDRAM spacings are unchanged. The row compares against the request and the
  current transfer run in parallel for all four banks.
* The writer takes the capture FIFO through a head register and a spare, with the
  tags decoded on entry. It checks a word's tag in one cycle and stores it in the
  next, so it takes at most one word in two cycles (66.7 Mword/s, above the
  49.5 Mword/s of an active line), and it counts a closed burst slot one cycle
  late.
* The reader registers the block RAM output, its burst request and its word and
  room flags, and reads its buffer at most every third cycle.

| Step (seed 1, stand-in slot manager) | Fmax | Next critical path |
|---|---|---|
| first version | 96.5 MHz | writer request, row compare, command, bank timers |
| registered arbiter request, registered issue flags | 127.6 MHz | command to transfer state |
| issue flags two stages behind, registered initialization command | 144.3 MHz | writer tag check to slot count |
| writer input stage of two words | 138.8 MHz | bank state through the current bank's mux to a flag |
| issue flags per bank, then per transfer | 153.8 MHz | reader block RAM output to its queue |
| register after the reader's block RAM | 144.7 MHz | grant to the reader's word count |
| grants one cycle late | 169.4 MHz | writer input stage to slot count |
| writer head register, slot count a cycle late | 159.5 MHz | reader request to arbiter load |
| reader burst request registered | 171.4 MHz | new row to row compare |
| row compares split from the activate | 179.9 MHz | stand-in slot manager |
| reader word and room flags, command decode registered | 178.6 MHz | stand-in slot manager |
| writer judges a word in one cycle and stores it in the next | 185.8 MHz | timing stub, writer block RAM output |

## Final figures

The runs with `bvm_slot_manager` are repeated with `make sdram-ooc
SDRAM_OOC_SEED=n`. The other two managers, a continuous-only stand-in used
before `bvm_slot_manager` existed and a timing stub of registers with the same
ports, were given through `SDRAM_MANAGER` and are not kept in the repository.

With the timing stub the controller and bridge meet 177 MHz on every seed tried.
With the real `bvm_slot_manager` they meet it on seeds 2, 3 and 4. Seed 1 reaches
172.0 MHz, about 29% above `clk_sdram`, and its failing path lies inside the slot
manager. With an earlier version of the slot manager, seed 1 reached 126.7 MHz,
limited by the manager's single-cycle protocol step.

| Slot manager | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| timing stub (registers only) | 185.8 MHz | 181.9 MHz | 185.8 MHz | 181.9 MHz |
| `bvm_slot_manager` | 172.0 MHz | 179.1 MHz | 182.8 MHz | 181.2 MHz |

```
Info: Max frequency for clock 'clk': 182.75 MHz (PASS at 177.00 MHz)
ERROR: Max frequency for clock 'clk': 171.97 MHz (FAIL at 177.00 MHz)
Info:   clk-to-q  0.40  0.40 Source store_status_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  5.82 Source u_manager.replay_done_TRELLIS_FF_Q.DI
```

Utilization, from nextpnr on seed 1, against the customer's estimate for the
SDRAM controller and speed bridge:

| Build | LUT4 and carry cells (TRELLIS_COMB) | Flip-flops | EBR | LUT RAM |
|---|---|---|---|---|
| customer's estimate | 2,800 | | 8 | |
| with the timing stub | 1,744 | 1,168 | 2 | 14 |
| with `bvm_slot_manager` | 1,998 | 1,279 | 2 | 14 |

The two EBR are the writer's and the reader's four-burst buffers (256 x 32 each).

## Not checked

Hold time was not analysed. The paths into and out of the I/O cells, the read
capture window and the `sdr_clk` phase are outside this run. Their budget is
computed in the SDRAM controller and speed bridge document, from assumed board
and SDRAM figures. The 177 MHz aim is missed by 5 MHz on seed 1 with the real
slot manager, in the slot manager's own logic. The full design will place these
units differently, so these figures do not replace a timing run of the whole
design.
