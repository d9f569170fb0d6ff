# vu: third start, with the mended host port and sequencer reset

The RTL of commit `b5f8da5` changes the vu's host port (ready falls at once at
a core reset, a host reset lets a standing request finish) and resets the
sequencer at a core clock edge (`doc/vu.rst`, Resets). The synthesized
netlist therefore differs from the second start's, and `make vu-start`
rebuilt the start with the clocks unchanged (1250 ps core, 1500 ps host) and
the flow files of `b5f8da5` (`build/vu3/start`, seven threads):

```
270cf418ac1565623ee91fdc0d9c31ef6610d5631434b1f4e7662b06c3d15d48  3_3_place_gp.odb
```

| figure | second start (`66601c69...438c`) | third start |
|---|---|---|
| cells after synthesis, with the twelve SRAMs (`synth_stat.txt`) | 44,915 | 44,999 |
| logic cells at the start | 49,326 | 49,225 |
| cell area at the start, um2 | 5,884.6 | 5,870.8 |
| utilization at the start | 68.8% | 68.5% |
| func slow WNS / TNS at placement, ps | -137.3 / -8,599.9 | -144.4 / -13,038.2 |
| func fast WNS, ps | 514.0 | 512.9 |
| hostclk slow WNS, ps | 112.7 | 105.6 |
| hold WNS slow / fast, ps | 41.5 / 12.8 | 46.5 / 16.2 |

`tb/vu/gate.sh` on the third start's synthesized netlist
(`1_2_yosys.v`, full configuration) ended in `GATE PASS`: the four clock
settings of `tb/vu/run.sh`, each from three random starting states and from
all ones.

## The tool

`flow/vu/sdp.cfg` on the start took 170.1 s and made no trial. The eight
source-bank read lanes are the candidates (WNS -62.1 to -144.4 ps at
placement), and their derived arrays came out 1.10 to 1.37 times their
global-placement wire, the other datapaths' 1.38 to 3.40 times, all above the
limit of 1 + `wire_share` (1.10):

```
final timing against the start, placement parasitics
  no array kept, the start stands
run_sdp: the design is unchanged, so the result is a copy of the start database
```

## Routed runs

The runs started at `b5f8da5`. The front end's `sdp::integrity -check`
(`77919f2`) came into the checkout while the tool's run was routing and
changes no step of it, and the judge of `ddbb532` judged them, whose change
runs only for the lsu. Each run was routed with `NUM_CORES=4` and judged by
`make vu-judge`
(func mode, slow corner; failing endpoints from sign-off's summary line).
The default run took 18 minutes in clock tree synthesis, 63 in global
routing (most of it in the repair after it) and 95 in detailed routing, with
three routes side by side.

| run | WNS, ps | TNS, ps | failing endpoints | cell area, um2 | wire, um | clock slew, ps |
|---|---|---|---|---|---|---|
| default | -97.22 | -1,232.8 | 47 | 6,059.6 | 202,103 | 31.7 |
| legalized control | -81.89 | -914.7 | 33 | 6,067.1 | 202,211 | 29.7 |
| the tool (`flow/vu/sdp.cfg`) | -97.22 | -1,232.8 | 47 | 6,059.6 | 202,103 | 31.7 |
| treeonly | -116.79 | -2,950.1 | 98 | 5,986.4 | 198,598 | 32.1 |
| rebuffer | -152.76 | -3,796.0 | 70 | 6,096.8 | 201,742 | 31.5 |
| margin | -95.51 | -1,386.7 | 49 | 6,067.4 | 202,552 | 32.0 |

Every run has no DRC violation, no router violation and no overflow, passes
equivalence, placement and the electrical checks, and has no hold, slew or
capacitance violation at either corner. The tool's run has the default's
final DEF and netlist, byte for byte, and integrity reads no array cell.

```
fail setup/func/SS: -0.097224 ns (at least 0), g_lane[0].u_lane.a[4]$_DFF_P_/Q to g_lane[0].u_lane.product[43]$_DFF_P_/D; 47 of 3109 endpoints miss, by 1.233 ns in all
fail setup/func/SS: -0.081893 ns (at least 0), g_lane[0].u_lane.b[3]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 33 of 3109 endpoints miss, by 0.9147 ns in all
```

Of the four stock configurations, the default is the best by TNS and
stands as the baseline, as on the second start. Margin reads 1.71 ps of WNS
better and 153.8 ps of TNS worse. Its route ended at the close of the
session that started it, and its judge, stopped in DRC by the machine's
restart, was finished with `JUDGE_REDO="routing drc timing"` and the judge
of `0fa92a1`, whose slew and capacitance counts come from the timer's full
listing (`lsu-dout-load.md`). The timing sessions of the other five runs
were made again with that judge (`JUDGE_REDO=sessions`), and no figure of
theirs changed.

`make vu-compare A=default B=sdp CONTROL=legal-control`:

```
bar                                            baseline      candidate                  limit  verdict
setup TNS func, ps                              -1232.8        -1232.8    >= -609.8 (control)  MISS
setup WNS func, ps                                -97.2          -97.2     >= -81.9 (control)  MISS
placement legal                                    pass           pass                   pass  pass
DRC rules the baseline lacks                          -              0                      0  pass
equivalence proved                                 pass           pass                   pass  pass
cell area, um2                                   6059.6         6059.6  within 1%, now +0.00%  pass

gain, ps                                   legalization         arrays          total
setup TNS func                                    318.1         -318.1            0.0
setup WNS func                                     15.3          -15.3            0.0
```

As on the second start, the legalized control routes better than the
stock flow (318.1 ps of TNS and 15.3 ps of WNS here, 358.3 and 15.8 ps there),
and the tool keeps nothing, so its run is the baseline's and both setup
bars are missed.

## Rerun and spread runs

Made at `33d2e68`, whose flow differs from that of `b5f8da5` only in the
probe targets' datapath numbers (`c1c415c`) and the front end's integrity
check, with `NUM_CORES=4` as for the default run, and judged with the judge
of `0fa92a1`. The first
attempt at these runs was stopped in clock tree synthesis, since it ran with
the flow's default of seven threads and the default run had four.

The unedited rerun (`make vu-run-rerun`) gives the default's `6_final.def`
and `6_final.v` byte for byte and every judged figure; its databases differ
from `5_1_grt.odb` on, as in the earlier records. `tclsh
flow/judge/compare.tcl` of default against rerun misses only the TNS bar, as
`make vu-noise` expects, so the noise of every count is zero.

The spread runs (`make vu-spread-east`, `vu-spread-west`, `vu-spread-north`)
move the cells of the product lanes (datapaths 73 to 80) and accumulator
lanes (83 to 90) of the tool's plan, 35,676 cells, by one site or one row on
the start and route them through the default configuration with the flow's
own legalization. The edit leaves the wire as it was: placement TNS
-12,948.5 (east), -13,035.7 (west) and -13,003.9 ps (north) against
-13,038.2 ps. The north run was started once the others were in detailed
routing and routed alone in 62 minutes.

| run | WNS, ps | TNS, ps | failing endpoints | cell area, um2 | wire, um | clock slew, ps |
|---|---|---|---|---|---|---|
| default (baseline) | -97.22 | -1,232.8 | 47 | 6,059.6 | 202,103 | 31.7 |
| rerun | -97.22 | -1,232.8 | 47 | 6,059.6 | 202,103 | 31.7 |
| one site east | -92.06 | -1,086.8 | 35 | 6,063.9 | 202,190 | 25.5 |
| one site west | -94.09 | -972.4 | 34 | 6,073.3 | 203,045 | 28.7 |
| one row north | -93.32 | -1,104.0 | 37 | 6,063.6 | 202,456 | 29.8 |

All three pass every other check (DRC, routing, equivalence, placement,
overflow 0, no hold, slew or capacitance violation). With the baseline the
four read a mean of -1,099.0 ps, a standard deviation of 106.6 ps and a span
of 260.5 ps. A shift of the datapaths by one site or row thus moves the
routed TNS by up to a fifth of the baseline's, and every shift routes better
than the baseline, the west one within 57.7 ps of the legalized control. The
TNS bar, -609.8 ps, lies 4.6 standard deviations above that mean.

## Packed shape

`make vu-packed-route` (`flow/vu/sdp-packed-route.cfg`: packed shape, no
padding reserve, `wire_share` 0.25, confirmation on a scratch route) ran on
the third start in 281.3 s. It tried four groups and kept none. Every trial
lost TNS at placement, the product lanes most:

| trial | arrays (datapaths) | cells moved | func slow TNS after, ps | change, ps |
|---|---|---|---|---|
| 1 | eight accumulator lanes (83 to 90) | 7,606 | -13,782.4 | -744.2 |
| 2 | eight product lanes (73 to 80), over the trial budget | 32,358 | -19,534.2 | -6,496.1 |
| 3 | two source-bank read lanes (1, 3) | 649 | -13,283.2 | -245.1 |
| 4 | four source-bank read lanes | 1,355 | -14,306.1 | -1,268.0 |

The start reads -13,038.2 ps. The packed shape thus loses at placement on
the third start as it did on the second (`sdp-vu-5.md`), and the compaction
probe, which needs a packed run's plan, has its inputs but was not routed.

## Placement bound and clock paths

`make vu-bound` and `make vu-clock-paths` on the judged runs, with the
scripts of the second start's records (`vu-bound-2.md`,
`vu-clock-paths.md`):

```
default: bound, sum of min(-slack, wire-dependent delay): 1232.8 ps, 100.0% of the TNS
legal-control: bound, sum of min(-slack, wire-dependent delay): 914.7 ps, 100.0% of the TNS
default: skew bound, sum of min(-slack, skew loss): 853.2 ps, 69.2% of the TNS
```

| run | TNS, ps | failing endpoints | sharing only the root | their TNS, ps | their mean skew, ps | skew bound, ps |
|---|---|---|---|---|---|---|
| default (baseline) | -1,232.8 | 47 | 31 | -621.3 | -31.3 | 853.2 (69.2%) |
| legalized control | -914.7 | 33 | 28 | -846.7 | -29.9 | 639.0 (69.9%) |
| margin | -1,386.7 | 49 | 32 | -799.8 | -32.2 | 961.3 (69.3%) |
| treeonly | -2,950.1 | 98 | 59 | -1,671.4 | -31.3 | 1,843.6 (62.5%) |
| rebuffer | -3,796.0 | 70 | 37 | -1,596.1 | -34.4 | 1,812.9 (47.8%) |

Every failing endpoint of the baseline is a product register of a lane's
multiplier (36 of 47) or a high accumulator bit whose path starts at
`u_sequencer.restart` (11). The wire-dependent delay of each worst path
exceeds its negative slack, so wire could pay for the whole TNS by this
measure, as on the second start. The clock now weighs more: equal launch
and capture arrivals could give back 69% of the TNS against 52% on the
second start, where the TNS was 2.6 times larger, and two thirds of the
failing endpoints have launch and capture registers that share only the
root of the tree.

## Host port reset path

OpenSTA on the default run's `6_final.odb` with sign-off's slow-corner SPEF
(`judge/timing/parasitics/SS.spef`), `func.sdc` and preset and clear arcs
enabled gives the path from `core_rst_n` through the clear of
`u_host.u_core_reset` and the ready gate to the falling `host_req_ready` as
371.5 ps; the path through `u_host.u_acknowledge`'s set takes 518.1 ps, but
ready has fallen by then. In the placed reduced configuration the same path
reads 336 ps.

## Not made

The tool with nothing selected, the legalized spread runs and the
compaction and launch probes are not recorded on the third start; their
records (`vu-spread.md`, `vu-compact-probe.md`, `vu-launch-probe.md`) hold
for the second start only. The tool with nothing selected would repeat the
default, since the tool's own run made no trial and handed back the start
file, but it was not run. `make vu-all` makes all of them.

## Memory

The treeonly and rebuffer routes were made beside the margin route after the
first three had ended. Three detailed routers side by side take 12.1 to
12.6 GB each. The
treeonly run reached detailed routing beside them and the kernel's
out-of-memory handler killed its router (8.8 GB); it was routed again from
its global routing stamp, and a script outside the repository then held any
fourth router with `SIGSTOP` until one of three ended. The same handler
killed the judge of the lsu's first netlist, which ran beside them.
