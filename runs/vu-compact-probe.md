# vu: compaction probe and the flow's scatter

The packed shape (`sdp-vu-5.md`) lost timing because its own greedy
legalizer moves cells further than the stock one. This probe asks whether a
lane pulled in about its middle gains anything once the flow's own detailed
placement makes it legal. `flow/vu/compact_probe.tcl` moves the cells of the
chosen datapaths of the packed run's plan towards their median centre by a
factor, runs `detailed_placement`, `improve_placement` and
`optimize_mirroring` on the whole design and times func at the slow corner
with placement parasitics. The start is the frozen second start of the
release build (`66601c69...438c`).

## At placement

| datapaths | factor | cells moved | WNS, TNS before legalization, ps | WNS, TNS legal, ps |
|---|---|---|---|---|
| none (control) | 1 | 0 | -137.3, -8,599.9 | -141.4, -8,819.5 |
| accumulator lanes 24 to 31 | 0.9 | 6,714 | -137.3, -8,100.1 | -142.0, -8,532.3 |
| accumulator lanes | 0.8 | 6,714 | -137.3, -7,702.2 | -136.4, -8,359.9 |
| accumulator lanes | 0.7 | 6,714 | -137.3, -7,412.2 | -139.4, -8,648.4 |
| product lanes 14 to 21 | 0.9 | 28,965 | -124.9, -7,761.8 | -148.1, -8,856.0 |

Pulling the accumulator lanes in by 0.8 read 459.6 ps of TNS better than the
control at placement, and the product lanes lost even with the stock
legalizer. A first version of the script skipped, without a message, every
cell whose name holds escaped brackets (the lane registers); it now stops on
a missing instance, and its figures are not used.

## Routed

The accumulator probe at 0.8 and the control were taken through the
baseline's downstream flow (`flow/vu/flow.sh down`, default configuration,
no guard, `NUM_CORES=3`) and judged (`flow/judge/judge.tcl`). Both have no
DRC violation and fail only setup in func at the slow corner, like the
baseline. `make vu-probe-0.8` and `make vu-probe-1.0` repeat them.

| run | func slow WNS, ps | func slow TNS, ps | failing endpoints | cell area, um2 | wire, um | func fast hold slack, ps |
|---|---|---|---|---|---|---|
| baseline, default (`vu-baseline-2.md`) | -113.48 | -3,157.2 | 74 | 6,068.2 | 196,043 | 9.6 |
| control, factor 1 | -97.67 | -2,798.9 | 67 | 6,058.2 | 195,961 | 9.3 |
| accumulator lanes, factor 0.8 | -107.36 | -3,012.3 | 74 | 6,066.2 | 197,703 | 8.5 |

```
fail setup/func/SS: -0.097669 ns (at least 0), g_lane[0].u_lane.a[1]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 67 of 3108 endpoints miss, by 2.799 ns in all
fail setup/func/SS: -0.10736 ns (at least 0), g_lane[0].u_lane.a[1]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 74 of 3108 endpoints miss, by 3.012 ns in all
```

The control moves nothing. It only makes the start legal once before the
flow's own detailed placement, with the wire 0.04% shorter, yet its routed TNS
is 358.3 ps better and its WNS 15.8 ps better than the baseline's. That is
the flow's response to an edit that leaves wire unchanged, so the routed
scatter of this block is at least that large, about a third of the 1,052.4
ps that the TNS bar asks for. Both probe runs used three threads where the
baseline used two. The thread count alone does not change the routed result:
the default configuration run from the same start with three threads
(`release-1.0.md`) gave the baseline's DEF, netlist and every judged figure,
so the 358.3 ps come from the early legalization. Against its own control the compacted run is
213.4 ps worse in TNS and 9.7 ps worse in WNS, so the 459.6 ps gained at
placement did not survive routing, and the 144.9 ps by which it beats the
baseline lies inside the scatter.

## Not run

One routed sample of each is all that was made, so the spread of the scatter
is not known. The product lanes were not routed.

![accumulator lanes pulled in by 0.8](vu-compact-0.8.png)

![control](vu-compact-1.0.png)

The pictures are the flow's own final placement pictures of the two routed
runs, scaled down.
