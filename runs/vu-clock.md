# vu: setting the core clock

The core clock was set once, from one routed stock run, so that slow-corner
setup WNS lies between 5 and 10% of the period below zero. The host clock is
1500 ps throughout. All figures are func mode at the slow corner.

## Runs

The first guess, 600 ps, was stopped in the floorplan step. Its timing repair
there read a WNS of -561 ps and a TNS of -387 ns, because a 22-bit product is
computed in one cycle (`g_lane[*].u_lane.product`). The guess moved to 1100 ps.

The run at 1100 ps failed in detailed routing with DRT-0255 on every pin of
the two top-right SRAMs. The macro script had placed the top row of SRAMs at
y = 81.81 um, which leaves the pin centres 18 nm off the M4 tracks:

```
[ERROR DRT-0255] Maze Route cannot find path of net bank_read\[129\] in worker of routeBox ( 115710 79800 ) ( 119700 83790 ).
Failed to find a path between pin g_source\[7\].u_bank/clk and source aps:
```

SRAM origins now lie on a 0.432 by 2.16 um grid (`flow/vu/macros.tcl`). Its
global-route estimate, -140 ps, moved the guess to 1150 ps.

The run at 1150 ps (`build/vu/runs/probe`, default repair settings) routed
with no violation and was judged by `make vu-judge RUN=probe`.

| stage (1150 ps) | WNS, ps | TNS, ps | read from |
|---|---|---|---|
| floorplan repair, no wires | -47.5 | -112.9 | `2_1_floorplan.log`, endpoint TNS |
| start, placement estimate | -161.0 | -13,323 | `figures.txt` of the start |
| after the tree and repair | -121.3 | -4,385.1 | `4_1_cts.log`, endpoint TNS |
| global route, after repair | -141.6 | -7,487.2 | `5_1_grt.log`, endpoint TNS |
| routed, flow's final report | -113.8 | -4,284 | `6_corners.rpt` |
| routed, judge and sign-off | -113.76 | -4,284.2 | `figures.json`, `timing/report.json` |

```
fail setup/func/SS: -0.11376 ns (at least 0), g_lane[0].u_lane.a[0]$_DFF_P_/Q to g_lane[0].u_lane.product[43]$_DFF_P_/D; 91 of 3106 endpoints miss, by 4.284 ns in all
```

## Arithmetic

The routed run needs P - WNS = 1150 + 113.8 = 1263.8 ps on its worst path,
uncertainty and derates included. WNS lies in the window when
1263.8 / 1.10 <= P <= 1263.8 / 1.05, that is from 1148.9 to 1203.6 ps. At
1150 ps the routed WNS is -113.8 ps, or -9.9% of the period, inside the window
and near its tight end, so the core clock stays at 1150 ps and no second run
was needed. The start built with it is byte for byte the start of this run
(digest `26c7569f...bdb0a`), so the run also serves as the default
configuration of the baseline.

Sign-off's clocks check also failed on this run: the clock slew at the typical
corner reached 64.4 ps on 9 of 2,604 clock pins, above ASAP7's 60 ps. It is a
result of the stock tree (BUFx12 leaves) and was left as it is, since it is
not one of the bars and the downstream flow is the baseline's.
