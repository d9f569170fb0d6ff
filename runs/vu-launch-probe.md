# vu: launch registers gathered at their capture registers (clock probe)

The clock paths of the baseline (`vu-clock-paths.md`) show that half of its
TNS is clock skew, mostly on paths whose operand (launch) and product
(capture) registers hang on different top-level branches of the clock tree.
This probe asks whether placement can buy that back: `make vu-launch-F`
(`flow/vu/launch_probe.tcl`) takes the frozen start (`66601c69...438c`),
finds for each product datapath of the `vu-tool-sdp` plan (14 to 21) its
capture registers (its own) and its launch registers (registers outside it
whose loads in the plan's datapaths lie in it for 90% or more), moves the
launch registers to the capture registers' median centre with their spread
scaled by F, and leaves legalization to the flow. The baseline's
downstream flow (default configuration, no guard, `NUM_CORES=3`) and the
judge follow. Placement figures are func slow corner with placement
parasitics and ideal clocks; "after the post-tree repair" is the final
`EnTNS` of the flow's `repair_timing` in `4_1_cts.log`.

## First run: launch registers missed

The first version counted every load of a register, and global placement's
buffers and partial-product gates that extraction leaves out of the
datapath hold up to half the loads of an operand register. So it found only
10 to 34 of the 44 launch registers of each lane (159 in all) and moved
those. Its 318 nets grew from 6,753.2 to 11,525.7 um and placement TNS from
-8,599.9 to -9,245.8 ps. After the tree the operand registers still hung
on other top-level branches than the product registers in most lanes; the
post-tree repair ended at TNS -3,141.8 ps against the baseline's -3,360.4
ps, inside the scatter (`vu-spread.md`: -2,912.3 to -3,162.8 ps at that
point). The run was stopped there, and the criterion now counts only loads
that lie in some datapath of the plan, which finds all 44 launch registers
of every lane.

## All launch registers at spread 0.3 (`make vu-launch-0.3`)

All 352 launch registers (44 a lane, the `a` and `b` operand registers)
moved by 15.6 to 39.4 um on average per lane; their 704 nets grew from
14,871.2 to 27,236.8 um, and placement TNS from -8,599.9 to -9,623.1 ps
(WNS -137.3 to -147.5 ps). After the tree, all but one of the operand
registers hang on the third-level branch that holds most of their lane's
product registers (`4_1_cts.odb`, read in a scratch session). Before the post-tree
repair the flow read TNS -14,561.4 ps against the baseline's -13,617.5 ps,
after it -3,352.2 against -3,360.4 ps. Routed and judged:

| run | func slow WNS, ps | func slow TNS, ps | failing endpoints | hold WNS, ps | clock slew, ps | cell area, um2 | wire, um | DRC | failed checks |
|---|---|---|---|---|---|---|---|---|---|
| baseline, default | -113.48 | -3,157.2 | 74 | 9.6 | 32.1 | 6,068.2 | 196,043 | 0 | setup/func/SS |
| launch registers at 0.3 | -115.83 | -4,036.9 | 88 | 11.8 | 33.8 | 6,069.1 | 212,972 | 0 | setup/func/SS |

```
fail setup/func/SS: -0.11583 ns (at least 0), g_lane[0].u_lane.a[2]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 88 of 3108 endpoints miss, by 4.037 ns in all
```

The run is 879.7 ps of TNS and 2.35 ps of WNS worse than the baseline,
four times the spread of the shifted runs, with 8.6% more wire. By the
clock paths (`make vu-clock-paths RUN=launch-0.3`), failing endpoints by
startpoint:

| endpoints, startpoints | baseline: count, TNS ps, mean skew ps | launch at 0.3 |
|---|---|---|
| product registers from `b` | 42, -2,199.2, -29.9 | 21, -1,130.2, -25.5 |
| product registers from `a` | 20, -779.6, -33.9 | 44, -2,418.0, -23.6 |
| accumulators from the product registers | none | 11, -286.7, -28.6 |
| accumulators from the sequencer's restart | 12, -178.4, -13.8 | 12, -202.0, -20.8 |

Gathering the operand registers gave the product paths back only 4 to 10
ps of mean skew, while their longer operand nets cost more than that, and
the product registers, now clocked with the operand registers, moved the
skew on to the accumulator stage. The skew bound fell only to 1,833.1 ps
(45.4%): 38 of the 88 failing endpoints still share only the root.

![launch registers at 0.3](vu-launch-0.3.png)

## Each launch register onto its nearest capture register (`make vu-launch-nearest`)

The same 352 registers, each moved onto the capture register of its lane
nearest to it, which moves them least: 9.7 to 25.0 um on average per
lane; their nets grew from 14,871.2 to 21,928.1 um, and placement TNS to
-9,403.3 ps (WNS -156.9 ps). After the tree the operand registers of lanes
1, 5 and 7 hang on their product registers' third-level branch, and those
of lanes 0, 2, 3, 4 and 6 are split over two or three. Post-tree repair:
-13,888.4 ps before, -3,367.9 ps after (baseline -13,617.5 and -3,360.4
ps). Routed and judged:

| run | func slow WNS, ps | func slow TNS, ps | failing endpoints | hold WNS, ps | clock slew, ps | cell area, um2 | wire, um | DRC | failed checks |
|---|---|---|---|---|---|---|---|---|---|
| baseline, default | -113.48 | -3,157.2 | 74 | 9.6 | 32.1 | 6,068.2 | 196,043 | 0 | setup/func/SS |
| launch registers onto the nearest capture register | -131.41 | -3,983.5 | 81 | 9.7 | 30.8 | 6,066.4 | 206,440 | 0 | setup/func/SS |

```
fail setup/func/SS: -0.13141 ns (at least 0), g_lane[0].u_lane.a[4]$_DFF_P_/Q to g_lane[0].u_lane.product[43]$_DFF_P_/D; 81 of 3108 endpoints miss, by 3.983 ns in all
```

826.3 ps of TNS and 17.93 ps of WNS worse than the baseline, with 5.3%
more wire. Failing product endpoints from `a`: 37 (-2,255.5 ps, mean skew
-25.8 ps); from `b`: 28 (-1,489.8 ps, -22.9 ps); accumulators from the
sequencer's restart: 16 (-238.2 ps, -19.3 ps). Skew bound 1,586.3 ps
(39.8%); 44 failing endpoints still share only the root.

![launch registers onto the nearest capture register](vu-launch-nearest.png)

## Outcome

Both ways of gathering the launch registers route about 830 to 880 ps of
TNS worse than the baseline, far outside the scatter, while the product
paths gain 4 to 10 ps of mean skew. Global placement puts an operand
register where its partial-product loads (5 to 23 in lane 4) want it; any
move that puts it under its capture registers' branch lengthens that net
by more than the clock gives back, and the tree builder still splits lanes whose
registers are not packed closely. The clock's half of the TNS is the 5%
derates on the parts of the tree that launch and capture do not share
(`vu-clock-paths.md`), and register placement alone does not buy it back
on this block.

## Checks seen to fail

Each run of `flow/vu/launch_probe.tcl` or `flow/vu/compact_probe.tcl` on the
frozen start with one bad setting stopped with exit 1 and wrote nothing:

| bad setting | message |
|---|---|
| `PROBE_FACTOR=1.5` | `probe: PROBE_FACTOR must lie in 0 to 1, not '1.5'` |
| `PROBE_TARGET=far` | `probe: PROBE_TARGET must be centre or nearest, not 'far'` |
| `PROBE_PATHS=99` | `probe: datapath 99 has no slice record in .../plan.txt` |
| a plan copy naming a cell that the database lacks | `probe: no instance no_such_cell in the database` |
| `PROBE_SHIFT="1"` (compaction probe) | `probe: PROBE_SHIFT must be two whole numbers, sites and rows, not '1'` |
