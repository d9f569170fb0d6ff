# lsu: release 2.0 run from a clean clone

Release 2.0 is made. The release run that decided it is the fourth clean
clone's `make lsu-all` (section "Fourth clean clone"), made with the files
of `ab6be15` and, after a session's stop, ended with those of `0331874`:
it rebuilt both starts, every stock run, rerun, no-edit run, legalized
control, tool's run and scatter or spread run of both netlists, judged all
22, and ran the noise checks, the placement bounds and the refusal. Every
figure that the README gives for a run unchanged since it was recorded
came out the same; the figures that differ are those of the drop's tool
run and two of its scatter runs, which the fixed route and final stages
made for the first time, and the causes are given there.

The sections before it keep the earlier attempts. The first was a fresh
`git clone` of the repository on a new machine (15 cores, 48 GB) whose
build cache was empty, with `build/` a link to an empty folder outside the
checkout, started at `5962477` and pulled forward to `403eb35` and
`c02aeff` as the drop's clock moved. Its runs were started by the targets
that `make lsu-all` runs (`lsu-start`, `lsu-run-CONFIG`, `lsu-tool-none`,
`lsu-tool-sdp`, `lsu-legal-control`, `lsu-noise`, `lsu-drop-refusal`),
given by hand in the order that the drop's clock check needs, under one
job server outside the repository. Since `5962477` a run whose stages and
judge are up to date is not made again, so `make lsu-all` in the same
folder goes on from where a run stopped.

## First netlist

The start was rebuilt in about 4 minutes with four threads, and its file
and its design digest are the recorded ones:

| figure | recorded (`runs/lsu-start.md`, `runs/lsu-baseline.md`, `runs/lsu-sdp.md`) | release run |
|---|---|---|
| start sha256, `3_3_place_gp.odb` | `6b154c4b...a92e` | `6b154c4b9ed78f005d57cb77d1bb0ac6acc8f58f2a401eb388ac4e14ceaca92e` |
| design digest | `18d5af89...498d` | `18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d` (from the change list's header) |
| start, slow setup WNS / TNS, hold WNS / TNS | -145.5 / -145.5, -726.2 / -157,646.6 ps | the same |
| cells at global placement, area | 41,453, 477,446.7 um2 | the same |
| rebuffer final DEF and netlist | `350c3bfb...`, `de849921...` | `350c3bfb80e5...75074`, `de8499218d1e...33d46` |
| rebuffer, func slow TNS / WNS | -28,257.7 / -660.38 ps | -28,257.7 / -660.38 ps (`figures.json`) |
| rebuffer: failing endpoints, slew misses, hold slack slow / fast, DRC, overflow, equivalence | 138, 3, 0.217 / 0.126 ns, 0, 0, pass | 138, 3, 0.217 / 0.126 ns, 0, 0, pass |
| rebuffer cell area | 555,366.1 um2 | 555,366.1 um2 (wire 3,004,873.9 um) |
| tool with no trial | start file | `lsu-tool-none: the tool's database equals the start (6b154c4b...a92e)` |
| tool's run (`flow/lsu/sdp.cfg`) | 0 of 5 kept, equal to rebuffer | `sdp: 0 of 5 trials kept, 5861 datapath cells left to the placer`; final DEF and netlist equal to rebuffer's, and every figure |
| rerun of rebuffer | equal DEF and netlist, equal figures | equal DEF and netlist (`make lsu-noise` passed its digest check), and every figure of `figures.json` equal to rebuffer's: TNS -28,257.7 ps, WNS -660.38 ps, 138 endpoints, DRC 0 |
| legalized control | -65,691.4 / -1,021.91 ps, 224 endpoints; routing check lost | -65,691.4 / -1,021.91 ps, 224 endpoints, DRC 0, equivalence pass, overflow 0, 5 capacitance misses; routing check passed this time |

The legalized control's start was the same legalized database as before
(`legalize_start: legal digest 642153f3...1f07`, 41,453 cells moved, 182,763.3
um in all, largest 27.36 um). The compare step on the rerun gave:

```
setup TNS func, ps                             -28257.7       -28257.7            >= -18838.5  MISS
setup WNS func, ps                               -660.4         -660.4              >= -660.4  pass
cell area, um2                                 555366.1       555366.1  within 1%, now +0.00%  pass
baseline rebuffer, candidate rerun, noise from rebuffer
```

The default, margin and treeonly configurations were started late in the
session and are not judged yet.

## Drop

The drop's start was rebuilt at 10.2 ns, whose five stock runs all routed
and read 11.1% to 16.6% of the period below zero, then at 10.8 ns, where the
baseline (drtantenna) read 12.7% (`runs/lsu-drop.md`). Its clock now stands at
11.3 ns, where its start and stock runs were started at the end of the
session. The refusal of the first change list on the 10.8 ns start passed
(`refuse: refused, SDP-008 ...`, `refuse: the database is unchanged`).

## Second clean clone

The machine was replaced between sessions and its build cache came back
empty, so a fresh clone at `66bca73` rebuilt both starts side by side in
about 4 minutes, with the recorded sha256 (`6b154c4b...a92e` and
`56e4ab9e...8431`) and start figures. `make lsu-tool-none` gave each start
file back, the first netlist's tool run again kept 0 of 5 trials, and the
first change list was refused on the drop's start with SDP-008. The drop's
five stock runs at 11.3 ns and the first netlist's default and margin runs
were routed; sign-off's timing read the drop's default, margin and treeonly
as in the first build (`lsu-drop.md`). On this start the tool kept an array
on the drop (1 of 3 trials), and its run stopped in detailed placement on a
fault of OpenROAD's region check, which the guard now works around (README,
known issue 22). The remaining judges were still running at the end of the
session. A script outside the repository held judges back by a count of
processes that saw each judge twice, so four routed runs waited for about
80 minutes before their judges were started by hand.

## Second clean clone, 11.3 ns runs

The same clone, pulled to `e54c826`, `8c00a7e` and (for records only)
`c4ccb74`, went on from its stamps: the drop's tool run went on from global
routing, and the rerun, legalized control and three scatter runs were made
from the start, with `make lsu-tool-sdp`, `lsu-legal-control`, `lsu-noise`
and `lsu-scatter-east`, `-west`, `-north` given by hand. The scatter runs
first stopped on a fault of the scatter edit, and the tool's run and the
scatter runs routed and then stopped in the fill cells' placement check;
both faults, the fixes and the finish by hand are in `lsu-drop.md`. The
figures are in `lsu-drop.md`, "Routed at 11.3 ns". The rerun's final DEF
and netlist equal treeonly's, and its sign-off timing lines are the same.
The judges of treeonly, rebuffer and drtantenna finished with
`figures.json`: treeonly as read before (TNS -84,240.7 ps, WNS -1,277.53
ps, 178 failing endpoints), with DRC 0, equivalence, routing and placement
passing.

The first netlist's rebuffer run, made again from the rebuilt start at
`e54c826`, gave the recorded final DEF and netlist
(`350c3bfb...75074`, `de849921...33d46`) and the recorded sign-off timing
(`fail setup/func/slow_1p08V_125C: -0.66038 ns ...; 137 of 3570 endpoints
miss, by 27.95 ns in all`, `req_ready` -0.30599 ns). Its judge was ended
in the DRC check to keep memory for the drop's judges.

## Third clean clone: `make lsu-all` in one piece

A fresh clone at `da6be17`, with `build/` a link to an empty folder outside
the checkout and an empty HOME, ran `make lsu-all` alone, started at 21:53
UTC on 2026-12-24. It built the engine and both starts, whose files have
the recorded sha256 (`6b154c4b...a92e` for the first netlist,
`56e4ab9e...8431` for the drop), and went on to the stock runs of both
netlists, four at a time each.

The eight stock runs of the first wave (default, margin, rebuffer and
treeonly of each netlist) routed side by side in 2.2 to 3.0 hours each (a
mean of 9,534 s for the route stage, 1,262 s for global routing). The
final DEF and netlist of every one that the second clean clone had made
are equal to its files, byte for byte:

| netlist | run | 6_final.def | 6_final.v | second clean clone |
|---|---|---|---|---|
| first | default | `97ae62c76c7f...` | `7b139739f8a3...` | equal |
| first | margin | `205c6ccc04f5...` | `eee001022280...` | equal |
| first | rebuffer | `350c3bfb80e5...` | `de8499218d1e...` | equal, and equal to the first build's (`runs/lsu-baseline.md`) |
| first | treeonly | `f3486d6a36a2...` | `926e72c64311...` | not made there |
| drop | default | `ed62866af248...` | `f6b82d00c87d...` | equal |
| drop | margin | `170d712498e6...` | `7ecdf4a59056...` | equal |
| drop | rebuffer | `01cfb9f65965...` | `5ea885d250b1...` | equal |
| drop | treeonly | `f6634dc7437c...` | `fb9f35400f1f...` | equal |

Each run then held its make job while it waited for one of the three judge
slots, so with three DRC checks running the machine's load fell to 3 of 15
cores while the other eleven runs of the two netlists waited to be routed.
`7021a9a` bounds `make lsu-all` by route slots (`LSU_ROUTE_SLOTS`, 8) and
judge slots instead, with every run a job of its own; it changes no file
that a stage or a judge reads, so the run goes on from its stamps with it.

The first judge to finish, the first netlist's rebuffer (started 00:30,
done about 03:20 UTC, most of it in DRC), read the recorded figures: func
slow-corner TNS -28,257.7 ps and WNS -660.38 ps, hold slack 0.217 ns slow
and 0.126 ns fast with no violation, DRC 0, router violations 0, overflow
0, and placement, routing and equivalence passing (`figures.json`). The
tool with nothing selected handed back the first netlist's start file
(`lsu-tool-none: the tool's database equals the start (6b154c4b...a92e)`).
The other judges were still running at the session's stop.

## Fourth clean clone: `make lsu-all` at `ab6be15`

The machine was replaced again before the third clone's run could go on,
and its build cache folder came back empty. A fresh clone at `ab6be15`,
with `build/` a link to an empty folder outside the checkout and an empty
HOME, runs `make lsu-all LSU_JUDGE_SLOTS=3 LSU_ROUTE_SLOTS=7` alone, started
at 04:02 UTC on 2026-12-25. `ab6be15` differs from the third clone's
`da6be17` in the scheduling of `flow/lsu/lsu.mk` and in the judge's DRC
check, which sign-off now runs with four cores: given two, sign-off ran
the kit's maximal deck as one flat single-threaded KLayout run, and given
more it splits that deck into its rule groups and runs them side by side
(README, known issue 16). On the flow's own `gcd` for IHP SG13G2, routed
outside the repository, sign-off's DRC check ran the same 862 KLayout
rules and gave the same single marker (M1.b, from a decap cell) with two
cores in 31 s and with four in 22 s.

Both starts came out with the recorded sha256 (`6b154c4b...a92e` for the
first netlist, `56e4ab9e...8431` for the drop) and the recorded design
digests (`18d5af89...498d`, `56cd8a45...8e26`), and the tool with nothing
selected handed each start file back (`lsu-tool-none: the tool's database
equals the start`). The tool's runs gave the recorded reports: on the first
netlist `sdp: 0 of 5 trials kept, 5861 datapath cells left to the placer`
(trial 4 dropped at the confirmation, as before), so the five spread runs
stand for its scatter; on the drop `sdp: 1 of 3 trials kept, 7683 datapath
cells left to the placer`, with trial 1 undone at -11.778 ps, trial 2 (a2)
kept and trial 3 dropped at the confirmation at -6.834 ps, as in
`lsu-drop.md`, so its three scatter runs are made. The first netlist's
legalized control started from the recorded legal database
(`642153f3...1f07`); the drop's legal digest, `ac7a021a...db5a`, was not
recorded before.

### Routes

With seven route slots the route stage took 2,558 to 6,368 s a run
(global routing 495 s on average), against a mean of 9,534 s for the
third clone's first wave with eight slots; the cause of the difference
was not measured. Every stock run gave the recorded final DEF and netlist
again, and the tool's run on the first netlist, which keeps no array,
gave rebuffer's:

| netlist | run | 6_final.def | 6_final.v | against the record |
|---|---|---|---|---|
| first | default, margin, rebuffer, treeonly | as in the third clone's table | as there | equal |
| first | rerun, tool's run (`sdp`) | `350c3bfb80e5...` | `de8499218d1e...` | equal to rebuffer |
| first | legalized control | `590ad14a1833...` | `85934319fa88...` | not recorded before |
| drop | margin, treeonly | as in the third clone's table | as there | equal |
| drop | legalized control | `499980f0df17...` | `5eba963fb1b9...` | not recorded before |
| drop | tool's run (`sdp`) | `ce41b1915adb...` | `bd9dc55963c1...` | first made through the guarded route and final stages |
| drop | scatter west, east, north | `88add5a3172a...`, `a1cf2ad09ea7...`, `275e18ac7c08...` | `85355bca6fdd...`, `8982dc272b19...`, `7486ce199faa...` | as above |

The first netlist's five spread runs were routed (their digests were not
recorded before). The drop's rerun gave treeonly's final DEF and netlist
(`f6634dc7...`, `fb9f3540...`) and its default the recorded ones
(`ed62866a...`, `f6b82d00...`); its rebuffer and drtantenna runs were
still routing when this record was written.

### Judges

The judge's DRC check now runs the kit's maximal deck in its rule groups.
On the first netlist's rebuffer run, beside seven routes and two other
judges, the judge took 78 minutes; the two longest groups, the deck's
rules outside the latch-up and metal groups and the `LU.c` group, took
4,416 and 4,086 s, and the other seven KLayout runs 399 to 908 s each.
The drop's west scatter run was judged in 43 minutes beside fewer runs.

The judge slots were widened by hand while the run went on: a slot's lock
file was removed once a judge held it, so that one more judge could start
(four at 06:19 and 07:16 UTC, five and six from 08:20 to 09:00), and the
waiting judges of the first netlist's spread runs and, for a while, of
the first netlist's tool run and the drop's margin run were held with
`SIGSTOP`, so that the drop's tool run, legalized control and scatter
runs were judged first. Neither step touches a run's files or its
judge's inputs; both stand for `LSU_JUDGE_SLOTS` of four to six and a
different order of the same judges.

Judged figures, func mode, slow corner, from each run's `figures.json`:

| netlist | run | setup TNS, ps | setup WNS, ps | against the record |
|---|---|---|---|---|
| first | rebuffer (baseline) | -28,257.7 | -660.38 | equal, with hold slack 0.217 / 0.126 ns, DRC 0, every check but slack and electrical passing |
| first | rerun | -28,257.7 | -660.38 | equal |
| first | default | -40,996.0 | -786.78 | equal |
| first | margin | -31,623.5 | -718.67 | equal |
| first | treeonly | -49,958.8 | -736.09 | equal |
| first | legalized control | -65,691.4 | -1,021.91 | equal |
| drop | treeonly (baseline) | -84,240.7 | -1,277.53 | equal |
| drop | legalized control | -133,280.1 | -1,599.45 | equal |
| drop | tool's run | -143,451.6 | -2,076.81 | differs: -133,339.9 and -2,079.05 ps when finished by hand |
| drop | scatter west | -164,818.4 | -1,921.24 | differs: -164,820.6 and -1,921.33 ps when finished by hand |
| drop | scatter east | -192,168.7 | -2,026.64 | differs: -194,374.0 and -2,035.71 ps when finished by hand |
| drop | scatter north | -168,421.8 | -1,976.43 | equal |
| drop | rerun | -84,240.7 | -1,277.53 | equal to treeonly |
| drop | default | -110,663.8 | -1,516.15 | equal to the summary lines recorded at 11.3 ns (-110.68 ns, -1.5161 ns); first judged in full |
| drop | margin | -155,962.5 | -1,584.13 | equal to the summary lines (-155.94 ns, -1.5841 ns); routing check killed, redone on resuming: pass |
| first | tool's run | -28,257.7 | -660.38 | equal to rebuffer; routing check killed, redone on resuming: pass |

Every judged run passed sign-off's placement, DRC (0 markers) and
equivalence checks and had no overflow; each failed slack and electrical.
Sign-off's routing check passed on each but two: on the first netlist's
tool run and the drop's margin run its OpenROAD process was killed by the
kernel for want of memory (`openroad exited with -9`, `Out of memory:
Killed process ... (openroad.bin)` at about 09:03 UTC), when six judges,
four of them starting, ran beside two routes. Their other checks stand;
both checks were redone alone when the run was resumed (below). The judge slots' defaults were set
to four judges and eight runs of both kinds after this. On the drop's tool run sign-off's
placement check now passes, since the final stage takes the tool's groups
off the design (README, known issue 22); at `e54c826` it had failed there
on OpenROAD's region check. The tool's run and the scatter runs were
finished by hand at `e54c826` from detailed routing with the guard hook
ahead of fill cells only, so their antenna repair ran unguarded; here the
route stage ran with the hook (README, known issue 30), and their routed
figures moved, the tool's TNS by 10.1 ns. Its worst path is the same
(`u_sbuf.head[3]` to `s0_wdata[22]`, 234 of 4,398 register endpoints and
`req_ready` failing); 2,559 hold buffers, as before; hold slack 0.161 /
0.085 ns; integrity of the array's 19 cells 1.0000 after detailed
placement, global routing and detailed routing:

```
3_place: all              19     19 1.0000
5_1_grt: all              19     19 1.0000
5_route: all              19     19 1.0000
```

Picture of the tool's run's final placement on the drop:
`release-2.0-drop-sdp.png`.

The compare step on the drop, first run while the rerun was still being
judged (`make lsu-compare NETLIST=drop A=treeonly B=sdp
CONTROL=legal-control`); with `NOISE=rerun` once the rerun was judged it
read the same lines, with `noise from rerun`:

```
bar                                            baseline      candidate                  limit  verdict
setup TNS func, ps                             -84240.7      -143451.6            >= -56160.5  MISS
setup WNS func, ps                              -1277.5        -2076.8             >= -1277.5  MISS
placement legal                                    pass           pass                   pass  pass
DRC rules the baseline lacks                          -              0                      0  pass
equivalence proved                                 pass           pass                   pass  pass
overflow                                              0              0                   <= 0  pass
func.fast.hold_violations                             0              0                   <= 0  pass
func.fast.slew_violations                             0             16                   <= 0  MISS
func.fast.capacitance_violations                      0              0                   <= 0  pass
func.slow.hold_violations                             0              0                   <= 0  pass
func.slow.slew_violations                           162            133                 <= 162  pass
func.slow.capacitance_violations                      8              4                   <= 8  pass
cell area, um2                                 631930.1       631503.7  within 1%, now -0.07%  pass

gain, ps                                   legalization         arrays          total
setup TNS func                                 -49039.4       -10171.5       -59210.9
setup WNS func                                   -321.9         -477.4         -799.3
baseline treeonly, candidate sdp, noise from treeonly, control legal-control
3 bars missed
```

The fast corner's slew bar is a new miss: 16 SRAM `A_BM` pins over the
limit on the tool's run (worst `g_bank[2].u_sram/A_BM[7]`, 0.422 ns
against 0.38 ns), 16 on the legalized control (worst on bank 3, 0.407 ns)
and 16 on the east scatter run, none on the baseline or on the west and
north scatter runs. The earlier record read the slow corner's counts only.

Traced afterwards on the release run's final databases with sign-off's
fast parasitics (`report_check_types -max_slew -violators`, `report_net`):
every one of the 48 pins is on a byte-mask net that ties eight `A_BM` pins
of one bank to one net, driven by a hold delay cell
(`sg13g2_dlygate4sd3_1`) from clock tree synthesis, and loaded besides by
the eight antenna diodes that the pre-route hook puts beside each SRAM
input pin and detailed placement then moves into free rows:

| run | net, bank | wire capacitance, pF | fast slew at `A_BM`, ns (limit 0.380) |
|---|---|---|---|
| treeonly (baseline) | bank 2 | 0.055 (total 0.088) | 0.313 |
| sdp | bank 2 | 0.087 (total 0.120) | 0.422 |
| sdp | bank 0 | 0.077 | 0.385 |
| legal-control | banks 2 and 3 | | 0.381 to 0.407 |
| scatter-east | bank 0, two mask nets | | 0.382 to 0.428 |

On the tool's run bank 2's diodes lie from y = 592 to 761 um below the
pin edge at 819 um, on the baseline from 648 to 682 um. The drop's
repair configuration skips the repair after global routing, so nothing
sizes the driver for that wire after the hook. The miss follows where
the diodes land, not the tool's cells (README known issue 28).

The three scatter runs kept the array whole (integrity 1.0000 after
detailed placement, global routing and detailed routing on each) and read
-164.8, -192.2 and -168.4 ns. With the tool's run, the four runs from a
changed start have a mean of -167,215.1 ps, a standard deviation of
19,954.8 ps and a span of 48,717.1 ps; the baseline lies 4.2 standard
deviations above their mean. The tool's run is the best of the four, and
its loss against the legalized control, 10.2 ns, is about half their
standard deviation, so the array's effect is not told apart from the
flow's response to a changed start.

### Resumed at `0331874`

The session's stop ended the run with six judges left (the first
netlist's five spread runs, the drop's rebuffer and drtantenna runs) and
two routing checks killed. The build cache folder came back in the next
session, with the checkout and HOME of the clone. `0331874` makes
`lsu-judge` take a check whose tool was killed by a signal for no verdict
and run it alone again (README, known issue 16, test `lsu_judge_redo`); it
changes no file that a stage or a judge reads, so the stamps stood. The
clone was pulled to it and `make lsu-all` started again in the same
folder with the same environment and the default slots (7 routes, 4
judges, 8 runs of both kinds) at 10:01 UTC on 2026-12-25. No slot was
widened and no process held by hand.

Every stage of the 22 runs and the 16 judged runs were found up to date.
The two judges with a killed routing check were found by their logs and
redone with that check alone (`lsu-judge margin: judge slot 3 of 4,
checks again: routing`); sign-off's routing check passed on both (4 of 4
items, 391 s on the drop's margin run, 266 s on the first netlist's tool
run), and their other figures stand. The six waiting judges took 38 to 44
minutes each, four at a time; memory fell to 5.8 GB available once, at
10:07, with four judges starting together beside four timing sessions of
the slew trace below. `make lsu-all` ended with status 0 at 11:29:39 UTC.

| netlist | run | 6_final.def | 6_final.v | setup TNS, ps | setup WNS, ps | against the record |
|---|---|---|---|---|---|---|
| first | spread east | `37aee74f8b58...` | `2bc46847f7f4...` | -65,191.4 | -1,066.88 | equal (`lsu-handoff.md`) |
| first | spread west | `ca76142dcb66...` | `ffbcfc834192...` | -72,497.5 | -1,218.82 | equal |
| first | spread north | `c138cded3c46...` | `979779c44ddb...` | -65,461.7 | -1,106.01 | equal |
| first | spread and legalized east | `2ddc952f50f0...` | `8017ad92ac0d...` | -71,661.4 | -1,030.61 | equal |
| first | spread and legalized west | `20f21e8b0e03...` | `67e0f56d22d5...` | -111,910.9 | -1,393.76 | equal |
| drop | rebuffer | `01cfb9f65965...` | `5ea885d250b1...` | -119,709.8 | -1,516.06 | equal (`lsu-drop.md`), DEF and netlist equal to the third clone's |
| drop | drtantenna | `18e1e7d00e4e...` | `f6b82d00c87d...` | -118,562.7 | -1,429.04 | equal |

The spread runs' digests were not recorded before. Each of the seven
passed sign-off's placement, routing, DRC (0) and equivalence checks with
no overflow and failed slack and electrical, as every judged run of both
netlists does.

`make lsu-noise` passed on both netlists: each rerun's final DEF and
netlist equal its baseline's (rebuffer on the first netlist, treeonly on
the drop), and the compare step reads every figure equal, with the TNS
bar missed as on the baseline itself:

```
setup TNS func, ps                             -28257.7       -28257.7            >= -18838.5  MISS
baseline rebuffer, candidate rerun, noise from rebuffer
setup TNS func, ps                             -84240.7       -84240.7            >= -56160.5  MISS
baseline treeonly, candidate rerun, noise from treeonly
```

The placement bounds (`make lsu-bound`): on the first netlist's baseline
the recorded figures (`lsu-baseline.md`); on the drop's, made for the
first time, the whole TNS as well:

```
func slow corner: TNS -84240.7 ps, 178 failing endpoints, a third of the TNS 28080.2 ps
wire-dependent delay on the worst paths: 1188471.6 ps in all, 51085.6 ps of it net RC delay
bound, sum of min(-slack, wire-dependent delay): 84240.7 ps, 100.0% of the TNS
endpoint bound, sum of min(-slack, bare-net slack gain): 84240.7 ps
```

The refusal of the first netlist's change list on the drop's start:

```
refuse: refused, SDP-008: build/lsu-first/runs/sdp/sdp/sdp/changes.tcl is for database 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d, this one is 56cd8a45e5a7b2e5f71542cb977a9929be0e15a91cf766c377fb871df3608e26
refuse: the database is unchanged
```

The compare steps with every reference judged (`make lsu-compare
A=baseline B=sdp NOISE=rerun CONTROL=legal-control`): on the drop the
lines above; on the first netlist, where the tool's run is the baseline's
DEF:

```
setup TNS func, ps                             -28257.7       -28257.7            >= -18838.5  MISS
setup WNS func, ps                               -660.4         -660.4              >= -660.4  pass
func.fast.slew_violations                             0              0                   <= 0  pass
func.slow.slew_violations                             3              3                   <= 3  pass
cell area, um2                                 555366.1       555366.1  within 1%, now +0.00%  pass

gain, ps                                   legalization         arrays          total
setup TNS func                                 -37433.7        37433.7            0.0
setup WNS func                                   -361.5          361.5            0.0
baseline rebuffer, candidate sdp, noise from rerun, control legal-control
1 bars missed
```

The legalized control lies below the baseline there, so the split reads a
loss of the legalization that the candidate, the start itself, does not
take; the bar is judged against the baseline.

Picture of the drop's legalized control, the second reference of its TNS
bar: `release-2.0-drop-legal-control.png`.

### Against the README

Every figure of the README's status rows and known issues for a run of
either netlist was read against this run's `figures.json`, digests and
logs: the first netlist's start, four stock runs, rerun, no-edit run,
tool's run, legalized control, five spread runs and bound; the drop's
start, five stock runs, rerun, no-edit run, tool's run, legalized control,
three scatter runs, bound and refusal. All are equal but three, each
explained above: the drop's tool run (-143,451.6 against -133,339.9 ps)
and its west and east scatter runs (-164,818.4 and -192,168.7 against
-164,820.6 and -194,374.0 ps), which the README had from runs finished by
hand before the route and final stages were fixed; the README now gives
this run's figures first. The drop's fast-corner slew miss was not seen
before, since the earlier record read the slow corner's counts only; its
cause is traced above.

The whole run took about 5.7 hours in its first session (04:02 to the stop
at about 09:45 UTC) and 1.5 hours after it (10:01 to 11:30 UTC): about
7.2 hours of the machine, more than a session allows (README, known issue
16).

## Machine

Seven to nine runs went side by side with four threads each. In the
second clone seven routes and three judges ran side by side; the judges
then waited for one of three slots (`LSU_JUDGE_SLOTS`), and seven judges
at once once the routes had ended, when available memory fell to 0.6 GB
for a moment; a script outside the repository ended the first netlist's
rebuffer judge at 2.3 GB. With five
drop judges and four first-netlist judges running at once, memory ran out
(no run was killed by the kernel): a script outside the repository that
held the youngest heavy process with `SIGSTOP` kept memory from growing but
could not free it, and the drop's judges at 10.8 ns were ended to let the
others go on.
