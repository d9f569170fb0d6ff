# sdp on the full vu: where the kept array's gain went

The first routed tool run (`sdp-vu-routed.md`) kept one array, the operand
stage of lane 7 (66 cells, 44 of them the `a` and `b` registers). At placement
the array gained 28.6 ps of func slow-corner TNS against the start, and after
routing the run was 11.9 ps worse than the baseline, a swing of 40.5 ps. This
record splits the swing into parasitics, clock arrival and post-tree repair.

## Measurement

`make vu-swing VU_BUILD=build/vu A=default B=sdp REV=60cb73c
OUT=build/analysis/swing-rerun` timed the baseline (`build/vu/runs/probe`) and the
tool run (`build/vu/runs/sdp`) in nine matched states, func mode at the slow
corner, each in its own OpenROAD session with the committed func SDC (its 5%
derates included) and on-chip variation. From one state to the next exactly
one factor changes: the netlist (a repair or the tree), the parasitics or the
clocks. Delta is the candidate's TNS less the baseline's in the same state.
The parts are the changes of delta from step to step, so they add up to the
swing with no residue.

The kept stage databases hold no netlist between the tree and its repair, nor
between global routing and its repair. `flow/vu/swing.sh` rebuilds both by
running the run's own ORFS stage again from its kept input (`3_place.odb` for
the tree, `4_cts.odb` for global routing) with the flow files of `60cb73c`,
the commit of the tool run, whose downstream flow and hooks are those that
the baseline ran with, and stops it at the first repair call
(`flow/vu/swing_stop.tcl`). The sdp run gets its legalization guard again.
Each rebuilt state reproduced the first row of the repair table in the run's
own log, to 0.1 ps:

```
baseline  tree_propagated  TNS   -20436.7 here,   -20436.7 in 4_1_cts.log
baseline  groute           TNS   -10219.8 here,   -10219.8 in 5_1_grt.log
candidate tree_propagated  TNS   -20001.8 here,   -20001.8 in 4_1_cts.log
candidate groute           TNS   -11201.5 here,   -11201.5 in 5_1_grt.log
```

This run started from an empty folder and rebuilt every stage at 2 threads.
An earlier pass into `build/analysis/swing`, whose rebuilt stages ran at
1 thread while the script was written, gave the same session files and
tables byte for byte.

A first rebuild of the tree took the post-tree hook of the current checkout,
which since `d075d6c` gives each SRAM its own leaf buffer, and built another
tree. The revision argument was added for that reason.

## States

| state | database | parasitics | clocks | baseline TNS, ps | tool run TNS, ps | delta, ps |
|---|---|---|---|---|---|---|
| start | `3_3_place_gp.odb` | placement estimate | ideal | -13,322.9 | -13,294.3 | +28.6 |
| legal | `3_place.odb` | placement estimate | ideal | -13,446.2 | -13,410.7 | +35.5 |
| tree | tree, before repair | placement estimate | ideal | -14,039.5 | -14,000.1 | +39.4 |
| tree, propagated | tree, before repair | placement estimate | propagated | -20,436.7 | -20,001.8 | +434.9 |
| tree repaired | `4_cts.odb` | placement estimate | propagated | -4,507.6 | -5,129.1 | -621.5 |
| global route | global route, before repair | global route | propagated | -10,219.8 | -11,201.5 | -981.6 |
| global route repaired | `5_1_grt.odb` | global route | propagated | -7,662.5 | -7,741.5 | -79.0 |
| routed | `6_final.odb` | flow SPEF | propagated | -4,284.2 | -4,296.1 | -11.9 |
| sign-off | sign-off layout | sign-off SPEF | propagated | -4,284.2 | -4,296.1 | -11.9 |

The start state reads the trial's figures to the last digit (-13,322.865 and
-13,294.289 ps) and the sign-off state reads the judge's. The flow's SPEF and
sign-off's give the same TNS in both runs.

## Parts

| step | factor | change of delta, ps | of it on paths from or to the 44 moved registers, ps |
|---|---|---|---|
| start to legal | repair before the tree, legalization | +6.9 | -11.2 |
| legal to tree | tree and its legalization, ideal clocks | +3.9 | +3.0 |
| tree to tree, propagated | clock arrival | +395.5 | -87.4 |
| tree, propagated to tree repaired | repair after the tree | -1,056.4 | -34.0 |
| tree repaired to global route | placement estimate to global route | -360.1 | -6.7 |
| global route to global route repaired | repair after global route | +902.7 | -153.4 |
| global route repaired to routed | global route to detailed route | +67.1 | +183.7 |
| routed to sign-off | flow to sign-off extraction | 0.0 | 0.0 |

```
parts of the swing, ps
parasitics           -293.0
clock arrival         395.5
post-tree repair     -153.7
other steps            10.8
total                 -40.4  (delta 28.6 at start, -11.9 at sign-off)
```

The total is the swing (-40.45 ps unrounded). The array's gain survives
legalization and the tree under ideal clocks, and grows to 39.4 ps. From there
every step up to detailed routing moves delta by 67 to 1,056 ps, up to 26
times the swing, in alternating directions, and the swing is the small
remainder. Before detailed routing, most of each move lies on paths that
neither start nor end at a register the array moved, and the largest
contributions come from the product and accumulator registers of lanes 0, 2,
3, 4 and 6, while the array sits in lane 7. Only the step to detailed routing
moves the array's own paths most (+183.7 ps on the lane 7 product registers).

## Clock arrival

Clock arrival is a material part. Besides its +395.5 ps in the chain, the
same comparison made in each later state gives a clock part of -289 to
-596 ps:

```
clock arrival in each state, delta propagated minus delta ideal, ps
tree_repaired    ideal delta   -167.0  propagated delta   -621.5  clock part   -454.6
groute           ideal delta   -477.4  propagated delta   -981.6  clock part   -504.2
groute_repaired  ideal delta    516.8  propagated delta    -79.0  clock part   -595.8
routed           ideal delta    277.2  propagated delta    -11.9  clock part   -289.1
```

In two of these states ideal clocks give delta the wrong sign: after repair at
global routing they put the tool run 516.8 ps ahead of the baseline where
propagated clocks put it 79.0 ps behind, and routed 277.2 ps ahead where it is
11.9 ps behind. A confirmation state without a tree (the placement after
legalization with global-route parasitics and ideal clocks) was not timed
here. The two trees differ everywhere, not only at the array. Their latencies
at the 2,572 clock pins that the array did not move differ by up to 27.7 ps
(31.3 ps routed), and the baseline's tree has 22 more cells. At the 44 moved
registers the latency differs by at most 14.2 ps before repair and 5.3 ps
routed (mean -0.1 ps). The confirmation therefore needs a clock tree of its
own, and since a 66-cell change already rebuilds the tree everywhere, its
figure is only meaningful against the scatter of such runs.

## Not checked

The split follows the flow's order, and the factors interact strongly: the
clock part is +395.5 ps when taken before repair and -289.1 ps when taken
last, so another order would divide the swing differently. The parasitics
steps change clock nets and data nets together. Only func at the slow corner
was timed. One pair of runs was compared, with no scatter run beside it. The
rebuilt stages ran with 1 and 2 threads against 7 in the runs; they were
checked through the repair start figures and not through digests. Under
ideal clocks the SDC is read as before the tree, which changes the host port
budgets only. Note that the TNS column of `vu-clock.md` for the two repaired
stages (-23,676 and -32,118 ps) is repair's startpoint TNS; the endpoint TNS
in those rows of the logs is -4,385.1 and -7,487.2 ps.
