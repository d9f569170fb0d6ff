# sdp on the full vu, third attempt

The third attempt split each lane at its registers. With `stage_split 1` a
register word joins only the logic in front of it, so a lane falls into an
operand stage (the SRAM read word into the 22-bit operand register, 184 to
198 cells), a product stage (the multiplier into the 44-bit product register,
3,805 to 4,132 cells) and an accumulator stage (the adder into the 52-bit
accumulator, 950 to 1,006 cells). Each stage is a bit grid whose columns are
the logic levels of that stage alone, where a whole-lane grid had put the
adder's early levels in the same columns as the multiplier's.

All runs were on the frozen start (`26c7569f...bdb0a`) with `flow/vu/sdp.cfg`,
func mode at the slow corner, placement parasitics after the scratch repair.
The split was run at the engine of `4befc65` with `wire_guard 0` (the second
row also with `min_regularity 0.845`, which leaves the multipliers out as
irregular), and the last row with `wire_guard 1` as committed.

| run | trials (arrays) | best trial WNS, ps | best trial TNS, ns | kept |
|---|---|---|---|---|
| start | | -161.0 | -13.32 | |
| split, every stage | 3 (11) | -162.1 | -13.78 | none |
| split, accumulator stages only | 1 (8) | -247.8 | -23.13 | none |
| split and wire guard | 1 (1) | -161.0 | -13.29 | trial 1 |

```
trial 1 arrays a1,a2,a3: undone, tns -21139.676, 23.7 s, reserve 6218 hold buffers, 0 endpoints with negative hold
trial 2 arrays a4,a5,a6,a7: undone, tns -1203.115, 29.8 s, reserve 304 hold buffers, 0 endpoints with negative hold
trial 3 arrays a8,a9,a10,a11: undone, tns -457.600, 26.7 s, reserve 264 hold buffers, 0 endpoints with negative hold
```

In the first run, three multiplier stages took the whole middle band (WNS
-365.5 ps), the two groups of operand stages beside their SRAM pins cost 1 to
19 ps of WNS, and the accumulator stages found no room left (`no_fit`), since
every trial's arrays are planned before any is timed.

## Cause

The accumulator-only run was timed again outside sdp by applying its plan to
the start in OpenROAD and listing every endpoint. The accumulator endpoints
alone went from -3.7 ns to -11.3 ns of TNS. Four of the eight accumulator
stages sit in the channels between SRAMs at global placement, and their arrays
were placed about 45 um away in the middle band, because the search window
grows until some origin is legal. The worst path then runs from a product
flop left at (9.5, 12.6) um to an adder array at y = 48 to 61 um, and the
path's cell-to-cell length grows from 170 um to 256 um.

The weighted wire of each stage's best origin, before legalization, was then
compared with the same nets at global placement:

| stage | lanes | best array wire over global placement |
|---|---|---|
| operand | 8 | 0.996 to 1.116 |
| product (multiplier) | 8 | 1.70 to 3.16 |
| accumulator | 8 | 1.23 to 2.36 |
| whole lane, without the split | 8 | 1.64 to 2.78 |

Global placement interleaves each adder with the product flops that feed it,
which sit in the multiplier's output columns. A stage array pulls the adder
away from those flops, and a multiplier grid stretches the partial-product
plane, so no shape of either stage comes out shorter than global placement.
Each lane is also spread by global placement over the middle band and up to
three channels between SRAMs, while an array must lie in one band, so every
array gathers cells from several bands into one. For every product and
accumulator stage and every whole lane the best shape was a content-sized one
(a compact grid or a cluster), and even a cluster keeps the lane's relative
positions only within one band.

## Fix and result

`wire_guard 1` tries an origin only where the array's weighted wire is no
longer than at global placement. Only one operand stage (lane from the SRAM
`g_source[7].u_bank`, 66 array cells) passes it, and its trial is the first
one kept on the full vu:

```
trial 1 arrays a1: kept, 26.8 s, reserve 66 hold buffers, 0 endpoints with negative hold
  func_slow           -160.988    -160.988    -13322.865    -13294.289      29.147      29.147
```

The gain, 28.6 ps of TNS at placement, is 0.2% of the start's TNS, far short
of the bar. 36,445 datapath cells stay `no_fit`. The whole sdp run took
228.2 s, and each trial 23.7 to 29.8 s. Three well-founded attempts (whole
lanes anchored to SRAM pins, content-sized whole lanes, stages with a wire
guard) have now missed the TNS bar on the vu.

![kept trial](sdp-vu-3-guard.png)

![accumulator stages](sdp-vu-3-acc.png)

Both pictures are drawn by `flow/vu/plan_picture.py` from the snapshot and
plan of their runs. Array cells are black inside red boxes, displaced cells
teal, and every other cell grey at its global placement. The first shows the
kept operand-stage array at the right end of the middle band, the second the
eight accumulator arrays in the middle band, far from the channels where four
of their stages started.
