# Block growth from release 1.2 to release 2.0

`make block-growth` synthesizes the block twice with its hierarchy kept
(`read_slang --keep-hierarchy`, then `synth_ecp5 -nowidelut -noflatten`), once
from the working tree and once from the release 1.2 sources of commit c8af07e,
which it takes from git into the build folder. It sums LUT4 (a CCU2C counts as
two), TRELLIS_FF, DP16KD and MULT18X18D over every instance of each unit and
fails when a unit grows by more than 10% in any of the four or when the block
gains EBR. The run below is of the RTL of commit 452fdba.

The pooling units grow most, by 579 LUT4 over five scales (7.0%). The second
rank reuses the shift-and-add accumulator of the first and adds a 24-bit rank
register, a second found flag and the P2 register. The persistence count is an
8-bit compare and increment on the drain output, the previous entry is read
from the map RAM that already had room for it, and the row-fill logic replaces
the 17-bit row-written mask. The record writer reuses the weight products for
S2, which costs 43 LUT4 of operand selection and no multiplier.

| Unit | LUT4 1.2 | LUT4 2.0 | Growth | FF 1.2 | FF 2.0 | Growth | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| decimator stages | 2,683 | 2,683 | 0.0% | 1,722 | 1,722 | 0.0% | 9, 9 | 32, 32 |
| scale pipelines | 17,166 | 17,172 | 0.0% | 21,300 | 21,300 | 0.0% | 76, 76 | 0, 0 |
| score engines | 5,770 | 5,770 | 0.0% | 3,305 | 3,305 | 0.0% | 40, 40 | 20, 20 |
| pooling units | 8,237 | 8,816 | 7.0% | 4,378 | 4,478 | 2.3% | 10, 10 | 0, 0 |
| register file | 1,623 | 1,663 | 2.5% | 1,128 | 1,176 | 4.3% | 0, 0 | 0, 0 |
| frame control | 279 | 281 | 0.7% | 216 | 218 | 0.9% | 0, 0 | 0, 0 |
| record writer | 936 | 979 | 4.6% | 249 | 250 | 0.4% | 0, 0 | 7, 7 |
| divider and glue (not judged) | 349 | 349 | 0.0% | 72 | 72 | 0.0% | 0, 0 | 0, 0 |
| block | 37,043 | 37,713 | 1.8% | 32,370 | 32,521 | 0.5% | 135, 135 | 59, 59 |

```
pooling units      LUT4      8237     8816     7.0% ok
record writer      LUT4       936      979     4.6% ok
29 passed, 0 failed
```

The check was run once with `GROWTH_LIMIT=5` to see it fail, and it did, with
`pooling units LUT4 8237 8816 7.0% OVER` and `28 passed, 1 failed` (exit
status 2).

The score engines row holds the engines and their double-buffered contrast
tables, and the divider and glue row holds the clock divider, the clock gates
and the block's top level, which is no unit of its own. The figures are from
synthesis only. Place and route of the block is in the out-of-context record of
release 2.0.
