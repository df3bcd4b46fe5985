# Whole-design place and route for release 2.3

The release 2.3 plan asked for one place and route of the whole design before the release run, showing the PLLs' dynamic phase ports routed and every clock met. The flow is that of release 2.2 (`make pnr-seeds`, nextpnr-ecp5 0.11 with `--placer static` and the placement regions of `flow/place_regions.py`), with the crossing check and the hold report after it.

## Runs

| Run | Tree | clk_core | clk_sdram | clk_usb | clk_video | Result |
|---|---|---|---|---|---|---|
| release 2.2, worst of four seeds | 2f2bfe4 | 71.80 | 166.42 | 146.01 | 196.77 | met |
| first, seed 2 | working tree before c096b83 | 51.68 | 147.08 | 123.47 | 186.05 | met; 75 of 76 crossings (the capture event toggles had grown to six bits, table corrected) |
| seed 2 | working tree after c096b83 | 51.82 | 140.98 | 87.65 | 202.84 | failed `clk_usb` |
| seed 2 | working tree before 69c6a07 | 58.83 | 171.06 | 154.11 | 200.32 | met; 76 of 76 crossings |
| four seeds, clean clone | ca4d270 | 73.15, 72.31, 67.73, 68.90 | 172.27, 158.86, 145.88, 161.19 | 153.63, 155.35, 140.71, 149.63 | 204.54, 184.06, 206.61, 177.75 | met on every seed, hold clean (worst 0.317 ns), 76 of 76 crossings on every seed |

All figures are post-route MHz. The committed seed is 2. On ca4d270 the design takes 51,818 LUT4 (61.9%), 41,242 FF, 167 DP16KD and 60 MULT18X18D, and the dynamic phase ports of both PLLs are routed (`pll_video_phase_*` to the video PLL, `pll_sys_phase_*` to the system PLL, CLKOS and CLKOS2 only). The placement of seed 2 is `runs/pnr-2.3-seed2.png`.

## Causes and fixes

The first run met every clock with little to spare. Its `clk_core` path ran from the APB master's `pwdata` through carry chains at X 5 to 12 beside capture and back to the master at X 85, 19.35 ns with 14.27 ns of routing. The chains were the register bus's address and data compares, which synthesis had named after the video bundle's `src_data`. A chain with no held cell took the region that its pieced names matched, so they were held in `capture_left`. The register file's range decodes were rewritten as bit decodes, and a chain with no held cell now takes the region of the held cells that drive it or take its outputs. A first version of that rule counted only names of a chain's own nets and left 15,000 of the block's chain cells to the placer, so it was stopped before routing and replaced. The mode decode that the video bundle shares was taken off the register bus path by registered copies of the mode in the register file.

`clk_usb` fell first to 123.47 MHz, its path from the result FIFO's RAM output through two LUTs into the bridge's held frame (8.1 ns), and then to 87.65 MHz when the bridge's check of the furthest record sent put two 16-bit subtracts and a compare into an enable (11.4 ns). The compare now runs in two register steps, and the FIFO registers each bank's read data beside its RAMs and offers the word through a skid register.

`clk_sdram` fell to 147.08 and 140.98 MHz with its path in the memory test engine's phase control (14 LUT levels, 6.8 ns). The engine's decisions are now registered a step earlier. On ca4d270 the worst `clk_sdram` path is the slot manager's held flag through the read-back decode (seed 3, 6.86 ns), which the memory test mode's entry rules added to.

## Left as it is

`clk_sdram` is 9.4% above its clock on seed 3 and 19.1% to 29.2% on the others, below release 2.2's 24.8% at worst. `clk_usb` is 40.7% at worst against 46.0%, and `clk_video` 19.7% against 32.5%. Every clock meets on every seed, so the release can go ahead on these figures. The hold report and the crossing check read each seed's routed design; the gate-level smoke test and the bitstream were not made in this run.
