# vu: release 1.0 run from a clean clone

Release 1.0 is commit `65c454e`. The release run rebuilt every full-size
result of the first release from that commit's files alone, and this record
compares each figure with the README of the same commit.

## How it was run

A fresh `git clone` of `65c454e` on a new machine (15 cores, 48 GB), with
`build/` a link to an empty folder and an empty HOME:

```sh
make vu-all NUM_CORES=2 VU_JOBS=5
```

`NUM_CORES=2` is the thread count of the recorded baseline
(`vu-baseline-2.md`). `VU_JOBS=5` ran five runs at a time where the commit's
default is three; a script on the machine, outside the repository, held
every detailed router beyond the third oldest (`SIGSTOP`, `SIGCONT` once a
router ended), so that no more than three routed at once, the limit that
`VU_JOBS=3` keeps. No router was held for lack of memory; running routers read
11.2 to 11.7 GB each where sampled.

The start was rebuilt in about 8 minutes (20:51 to 20:59). The default run
took about 1 h 45 min: legalization 1 min, clock tree 23 min, global routing 16
min, detailed routing 54 min with two threads when three routed at once,
final report 1 min, the judge 12 min.

## Figures against the README

| figure | README (`65c454e`) | release run |
|---|---|---|
| start digest, `3_3_place_gp.odb` | `66601c69...438c` | `66601c6970fc...58438c` |
| start, func slow WNS and TNS, ps | -137.3, -8,599.9 | -137.3, -8,599.9 |
| start, logic cells, cell area, utilization | 49,326, 5,884.6 um2, 68.8% | 49,326, 5,884.6 um2, 68.8% |

Each run's figures are read from its `figures.json` (`make vu-judge`), func
mode at the slow corner; hold is the worst hold slack of any mode and corner.

| run | README | release run: WNS, ps | TNS, ps | failing endpoints | hold, ps | cell area, um2 | wire, um |
|---|---|---|---|---|---|---|---|
| default (baseline) | -113.48, -3,157.2, 74, 6,068.2, 196,043 | -113.48 | -3,157.2 | 74 | 9.6 | 6,068.2 | 196,043 |
| rerun of default | equal to default | -113.48 | -3,157.2 | 74 | 9.6 | 6,068.2 | 196,043 |
| sdp with nothing selected | equal to default | -113.48 | -3,157.2 | 74 | 9.6 | 6,068.2 | 196,043 |
| sdp, `flow/vu/sdp.cfg` | equal to default | -113.48 | -3,157.2 | 74 | 9.6 | 6,068.2 | 196,043 |
| margin | -109.61, -3,364.3, 76, 6,081.1, 196,179 | -109.61 | -3,364.3 | 76 | 9.6 | 6,081.1 | 196,179 |
| rebuffer | -124.02, -4,647.2, not read, 6,068.1, 195,010 | -124.01 | -4,647.2 | 101 | 10.1 | 6,068.1 | 195,010 |
| treeonly | not run on this start | -130.38 | -4,031.8 | 100 | 9.4 | 6,049.6 | 195,560 |

Every figure equals the README's but the rebuffer WNS, which is -124.0148 ps in
`figures.json` and -0.12402 ns in sign-off's own summary line of the same
run, which the earlier record quoted:

```
fail setup/func/SS: -0.12402 ns (at least 0), g_lane[0].u_lane.b[7]$_DFF_P_/Q to g_lane[0].u_lane.product[43]$_DFF_P_/D; 101 of 3108 endpoints miss, by 4.647 ns in all
```

so the two readings of one run differ by under 0.01 ps; the default's
(-113.478 ps, -0.11348 ns) agree. Treeonly, routed on this start for the
first time, is worse than the default by 16.9 ps of WNS and 874.6 ps of TNS,
so the default stays the baseline:

```
fail setup/func/SS: -0.13038 ns (at least 0), g_lane[0].u_lane.a[3]$_DFF_P_/Q to g_lane[0].u_lane.product[43]$_DFF_P_/D; 100 of 3108 endpoints miss, by 4.032 ns in all
```

Every run has no DRC violation and fails only setup in func at the slow
corner; placement, routing, corners, parasitics, clocks (clock slew 32.1 ps
for the default), electrical, SDC, constrained, exceptions and equivalence
pass. Against the baseline the tool's run misses the setup TNS bar and
passes every other bar (`make vu-tool`):

```
setup TNS func, ps                              -3157.2        -3157.2             >= -2104.8  MISS
setup WNS func, ps                               -113.5         -113.5              >= -113.5  pass
cell area, um2                                   6068.2         6068.2  within 1%, now +0.00%  pass
1 bars missed
```

The tool on the start (`build/vu3/runs/sdp/sdp/sdp/report.txt`) took 113.4 s,
tried two SRAM read lanes (a1 worsened placement TNS by 77.4 ps, a2 by 22.2
ps), undid both and kept no array, as in `sdp-vu-4.md`; the derived product
lanes came out 2.41 to 3.24 times their global-placement wire. Integrity
(`make vu-integrity RUN=sdp`) reads no array cell after detailed placement,
global routing and routing. The placement bound of the default run
(`make vu-bound RUN=default`) is 3,151.7 ps, 99.8% of the TNS, against a third
of the TNS, 1,052.4 ps, as in `vu-bound-2.md`.

## Digests and the noise check

The default, the rerun, sdp with nothing selected and sdp with its
configuration share every digest up to `4_cts.odb`. `5_1_grt.odb` differs
between every pair, as it did in `vu-baseline-2.md`. From `5_2_route.odb` on,
sdp and sdp with nothing selected equal the default; the rerun does not:

```
$ diff build/vu3/runs/default/digests.sha256 build/vu3/runs/rerun/digests.sha256
< 53f2a4dcdf76...3259  5_2_route.odb
> 8bf77851df08...3e92  5_2_route.odb
< c732b5e00c8f...197ded  6_final.odb
> 440f94615378...f732e  6_final.odb
```

(lines of `5_1_grt.odb`, `5_3_fillcell.odb`, `5_route.odb` and `6_1_fill.odb`
cut). `6_final.def` and `6_final.v` are equal, and so is every judged figure
but the digests. The two `5_2_route.odb` files differ by 8 bytes in length,
and a byte comparison that resynchronizes after each difference finds two
spots, at bytes 26,200,838 and 26,201,086 of the default's file: at each, a
list with a count of 1 and the entry `0x000423ff` (then `0x00042402`) in the
default's file has a count of 2 and the same entry twice in the rerun's.
Every other byte is equal. The nets, their 390,398 route guides
and the properties of the block and nets read back equal (a dump of both
databases by a short OpenROAD script, not kept). The first release run, on the earlier machine, showed
the same split. The database file therefore carries internal state that the
design does not, and `make vu-noise`, which compared the database digests
from `5_2_route.odb` on, failed:

```
make[1]: *** [flow/vu/vu.mk:86: vu-noise] Error 1
```

The routed noise of a rerun is still zero: the final DEF, the netlist and
every judged figure are equal. After the release, `make vu-noise` compares
the digests of `6_final.def` and `6_final.v` and fails when either line is
missing; on copies of this run's digest files it passed, and failed on a
changed DEF digest and on a missing netlist line.

## Scatter

`make vu-all` did not reach its scatter step: the recipe ran it after the
runs, and the failed noise check ended the recipe there (`make: ***
[flow/vu/vu.mk:63: vu-all] Error 2`). `make vu-scatter`, run by hand in the
same clone afterwards, failed at once for each of the three shifts, as it
must while the tool keeps no array:

```
shift: no array of the tool in build/vu3/runs/sdp/sdp/3_3_place_gp_sdp.odb
```

After the release, `make vu-all` runs the scatter step whatever the runs
gave, and fails when either part failed.

## Thread count

Beside the release run, the default configuration was run once more from the
same start with three threads (`make vu-down RUN=default-3 CONFIG=default
NUM_CORES=3`, then `make vu-judge RUN=default-3`, flow files as in
`65c454e`). It gave the default's digests for every file but `5_1_grt.odb`,
`5_2_route.odb` included, and every judged figure of the default run. The
thread count of the downstream flow therefore does not change the routed
result, and the 358.3 ps of TNS by which the compaction probe's control beat
the baseline (`vu-compact-probe.md`), with three threads against two, come
from the control's early legalization alone.

## Earlier attempts

The release run was tried twice before, on the earlier machine, and each
failure gave a fix in the commits before `65c454e`:

- At `2450e6f`, with four runs at a time, `make -j` passed its job server to
  the flow's own make, whose `do-` targets of one stage then ran side by side:
  `3_place` copied `3_5_place_dp.odb` before it was written. `flow/vu/flow.sh`
  now clears `MAKEFLAGS`, `MFLAGS` and `MAKELEVEL` (`461de38`).
- At `461de38`, four routers side by side peaked at 12.1 GB each, and the
  kernel's out-of-memory handler killed the default run's router. `make
  vu-all` runs three at a time since `5234acb`. The default's routing was
  redone by `make vu-run-default`; default, rerun, sdp, sdp with nothing
  selected and margin were then judged with the figures of the README, and the
  rerun's databases differed from the default's from `5_2_route.odb` on with
  equal DEF and netlist, as here. That machine was stopped while treeonly and
  rebuffer were routing, so their figures and the bound, noise, tool and
  scatter steps of that attempt were never read.

This run also showed that two `make vu-sdp` started side by side each build
the engine in the one CMake folder at once; both builds finished and both
runs went on, but `make vu-all` now builds it once before its runs.

## Pictures

The default, rerun and both sdp runs end with the same DEF as the default
run of `vu-baseline-2.md`, whose picture is `vu-default-1250.png`.
`release-1.0-margin.png`, `release-1.0-rebuffer.png` and
`release-1.0-treeonly.png` are the flow's own final placement pictures of the
other three runs, scaled down.

The whole run took 3 h 44 min, from 20:51 to 00:35, with the scatter step
run by hand afterwards (see Scatter).
