# Run records

Each record covers one run that decided something, failed ones too, with the
figures read from the tools' reports and the fix that followed. Databases,
logs and netlists stay under `build/`, outside the repository.

| record | run | outcome |
|---|---|---|
| `vu-ci.md` | reduced vu through global placement and `signoff run --early` | passes; two planted constraint faults caught |
| `vu-clock.md` | stock runs at 600, 1100 and 1150 ps that set the core clock | 1150 ps, routed WNS -113.8 ps (-9.9% of the period), TNS -4.28 ns |
| `vu-start.md` | the frozen start | digest and start figures |
| `sdp-vu-1.md` | sdp on the frozen full vu start | one array tried and undone (WNS -161 to -730 ps), cause traced |
| `sdp-vu-2.md` | second attempt of sdp on the full vu | best trial -291 ps, latest -370 ps against the -161 ps start, still undone |
| `vu-baseline.md` | four repair configurations routed and judged, and the unedited rerun | default is the baseline (TNS -4,284.2 ps, WNS -113.76 ps); drive equals default; the rerun reproduces every digest |
| `sdp-vu-3.md` | third attempt: lanes split at their registers, then the wire guard | first kept trial, TNS -13,323 to -13,294 ps at placement; every product and accumulator stage 1.2 to 3.2 times the wire of global placement |
| `sdp-vu-routed.md` | sdp with the third attempt's configuration, and with nothing selected, through the baseline's flow, routed and judged | setup TNS and WNS bars missed (-4,296.1 ps, -119.6 ps), every other bar met; nothing selected gives the baseline's routed digests |
| `sdp-vu-swing.md` | the routed tool run and the baseline timed at nine matched stages, `make vu-swing` | the 40.5 ps swing splits into parasitics -293.0, clock arrival +395.5, post-tree repair -153.7 and other steps +10.8 ps; clock arrival is material |
| `vu-clock-2.md` | the second start at 1150 ps (not routed) and at 1250 ps | clock moved to 1250 ps; routed default WNS -113.48 ps (9.1% of the period) |
| `vu-start-2.md` | the second start, first built at 1150 ps and frozen at 1250 ps | digest `66601c69...438c` and start figures |
| `vu-baseline-2.md` | default, margin and rebuffer on the second start, the unedited rerun and nothing selected | default is the baseline (TNS -3,157.2 ps, WNS -113.48 ps); clock slew passes; rerun and nothing selected reproduce every routed digest |
| `sdp-vu-4.md` | sdp with derived arrays on the second start, at 1150 ps and at 1250 ps | nothing kept: lanes 1.55 to 3.24 times their global-placement wire; routed result equals the baseline |
| `sdp-vu-5.md` | the packed shape on the second start, with and without the padding reserve | nothing kept: product lanes 1.17 to 1.32 times their global wire with the reserve; without it the product trial lost 7,569.8 ps of TNS and the accumulator trial gained 60.3 ps with a WNS 0.110 ps worse; a scratch clock tree crashed OpenROAD |
| `vu-compact-probe.md` | accumulator lanes pulled in about their middle and made legal by the flow's detailed placement, and a control that moves nothing, both routed | compaction 213.4 ps worse than its control; the control, with no change but an early legalization, is 358.3 ps of TNS better than the baseline, so the flow's scatter is at least that large |
| `release-1.0.md` | `make vu-all` from a clean clone of release 1.0, and the default run again with three threads | every recorded figure reproduced; treeonly first routed on the second start (WNS -130.38 ps, TNS -4,031.8 ps, worse than the default); the noise check failed on database digests with equal DEF and netlist; scatter cannot run; the thread count does not change the routed result |
| `vu-bound-1.md` | placement bound of the first start's baseline, `make vu-bound` | 4,220.5 ps of the 4,284.2 ps TNS is wire-dependent on the failing paths, above a third of the TNS (1,428.1 ps) |
| `vu-spread.md` | the tool's candidate datapaths moved as a whole on the start by one site east or west or one row north, each routed and judged | the flow's scatter: routed TNS over the baseline and the three shifts spans 197.8 ps (standard deviation 91.4 ps); two shifts legalized once before the flow and the compaction control route 220.2 ps of TNS and 17.7 ps of WNS better on average |
| `vu-clock-paths.md` | the clock paths of the failing endpoints of the baseline configurations, `make vu-clock-paths` | 42 of the baseline's 74 failing endpoints share only the root of the tree (mean skew -35.0 ps); equal clock arrivals could give back 1,652.6 ps, 52.3% of the TNS; the 5% derates make 92% of it |
| `vu-launch-probe.md` | clock probe: the operand (launch) registers of the product lanes gathered at their product (capture) registers, at spread 0.3 and onto the nearest capture register, both routed | 879.7 and 826.3 ps of TNS worse than the baseline; the longer operand nets cost more than the 4 to 10 ps of skew given back |
| `vu-bound-2.md` | placement bound of the second start's baseline | 3,151.7 ps of the 3,157.2 ps TNS is wire-dependent, above a third of the TNS (1,052.4 ps) |
| `vu-handoff.md` | the tool with and without hand-off legalization on the vu's second start, and the legalized control routed again | nothing kept either way; with the setting on the tool writes the legalized control's database, which routed again at TNS -2,798.86 ps and WNS -97.67 ps |
| `vu-start-3.md` | the third start, after the host port and sequencer reset change of `b5f8da5`: start, the tool, the four stock configurations, legalized control and the tool's run routed and judged; rerun and three spread runs; packed shape's trials, placement bound and clock paths | default is the baseline among the four (-1,232.8 ps, -97.22 ps) and the rerun repeats it; no trial, so the tool's run is the default's; the legalized control routes 318.1 ps better (-914.7 ps, -81.89 ps), so the setup bars are missed; shifts by a site or a row route at -1,086.8, -972.4 and -1,104.0 ps (standard deviation 106.6 ps with the baseline); packed trials all lose at placement; bound 100% and skew bound 69.2% of the TNS; legalized spreads and probes not recorded |
| `lsu-clock.md` | lsu first netlist: default runs at 7.5, 8.5 and 9.0 ns that set the clock | 9.3 ns |
| `lsu-start.md` | lsu first netlist: the frozen start at 9.3 ns | digest `6b154c4b...a92e` and start figures |
| `lsu-baseline.md` | lsu first netlist: four stock configurations, rerun, no-edit run and bound | rebuffer is the baseline (TNS -28,257.7 ps, WNS -660.38 ps); the bound saturates at the whole TNS |
| `lsu-sdp.md` | lsu first netlist: the tool under three settings, the legalized control and five spread runs | nothing kept, so the routed result is the baseline; setup bars missed; spread runs -65.2 to -111.9 ns |
| `lsu-handoff.md` | hand-off legalization samples on vu and lsu | default stays 0 |
| `lsu-drop.md` | the drop at 9.3, 10.2, 10.8 and 11.3 ns: starts, stock runs, the tool, refusal and settings digests | clock window missed at 9.3, 10.2, 10.8 and, on three of five runs, 11.3 ns; the tool's first kept lsu array stopped in detailed placement on OpenROAD's region check, which the guard now works around |
| `lsu-diodes.md` | the drop's baseline, tool's run, legalized control and east scatter run, and the first netlist's four stock runs and legalized control, again with one antenna diode a SRAM input net (`2ad4a80`) | on the drop the fast-corner slew miss gone and slow-corner slew misses fewer, same netlists, TNS moved 0.5 to 68.2 ns; on the first netlist rebuffer stays the baseline (-27,573.2 ps) with its `A_DIN` slew misses; setup bars missed |
| `release-2.0.md` | `make lsu-all` from a clean clone (the fourth, at `ab6be15`, ended at `0331874`), and the earlier attempts | both starts and all 22 runs of both netlists rebuilt and judged; every recorded figure reproduced but the drop's tool run and two scatter runs, first made through the fixed route and final stages; noise checks, bounds and refusal pass; the drop's fast-corner slew miss traced to the flow's antenna diodes; release 2.0 made |
| `lsu-dout-load.md` | the first netlist's start rebuilt and its baseline (rebuffer) routed again and judged with the SRAM read data limit of 0.064 pF (`ddbb532`) | same start digest and routed figures; one `A_DOUT` pin at 0.06454 pF fails the project's load check, which sign-off's own capacitance check does not count, since the timer's violator list drops a slack within 1 fF; the judge now counts from the full listing (slow-corner capacitance count 2) |

`vu-probe-1150.png`, `vu-default-1250.png`, `vu-start-3-default.png`, `vu-start-3-legal-control.png`, `vu-start-3-treeonly.png`, `vu-start-3-rebuffer.png`, `vu-start-3-margin.png`, `vu-start-3-rerun.png`, `vu-start-3-spread-east.png`, `vu-start-3-spread-west.png`, `vu-start-3-spread-north.png`, `vu-spread-east.png`, `vu-spread-west.png`, `vu-spread-north.png`, `vu-spread-legal-east.png`, `vu-spread-legal-west.png`, `vu-launch-0.3.png`, `vu-launch-nearest.png`, `release-1.0-margin.png`, `release-1.0-rebuffer.png`, `release-1.0-treeonly.png`, `release-2.0-drop-sdp.png`, `release-2.0-drop-legal-control.png`, the `lsu-*.png` pictures (`lsu-dout-load-rebuffer.png` among them) (`lsu-drop-diodes-sdp.png` among them), `vu-compact-0.8.png`, `vu-compact-1.0.png`, `vu-margin.png`, `vu-treeonly.png` and `sdp-vu-routed.png` are the flow's own
final placement pictures of routed runs, scaled down. The `sdp-vu-3-*.png`, `sdp-vu-4.png` and `sdp-vu-5-*.png`
pictures are drawn from a run's snapshot and plan by
`flow/vu/plan_picture.py`, as is `lsu-drop-sdp-a2.png`.
