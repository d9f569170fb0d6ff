# sdp: structured datapath placement

sdp finds the bit-sliced datapaths of a globally placed block from its
connectivity and places the timing-critical ones as aligned, row-legal arrays,
before timing repair and detailed placement. It runs inside OpenROAD on the
database after global placement (`3_3_place_gp.odb` in OpenROAD-flow-scripts)
and hands its result to the stock flow's `3_4_place_resized` step.

The tool has a Tcl front end (`tcl/`), loaded into `openroad`, and a C++17
engine (`engine/`), run as its own process. They meet through the snapshot
and plan files described in the reference manual, `doc/spec.rst`. The test
block of the first release is the vector unit `vu` on ASAP7 (`rtl/vu/`,
specified in `doc/vu.rst`), taken through the stock flow by `flow/vu/`. The
second release adds the load-store unit `lsu` on IHP SG13G2 (`rtl/lsu/`,
specified in `doc/lsu.rst`, its order models in `model/`), taken through the
stock flow by `flow/lsu/`.

The user guide for block owners, with a worked run, is `doc/guide.rst`.

## Build and test

The project builds and tests from its own checkout with the installed
OpenROAD, Yosys, Verilator, signoff and OpenROAD-flow-scripts (`$FLOW_HOME`).

```sh
make engine      # build/cmake/engine/sdp-engine
make test        # every CTest test: engine, front end, extraction cases
```

`make test` is the test command. CI (`.ci/run`) installs its packages, builds
the engine and then runs, in this order:

| step | what it shows |
|---|---|
| `tb/vu/run.sh build/ci-bench reduced` | the reduced vu passes its self-checking bench, with each reset alone in mid-traffic, and the directed cases of the host port's resets and of a core reset during write-back at four more clock settings |
| `tb/lsu/run.sh build/ci-lsu-bench reduced` | the reduced lsu passes its self-checking bench at both positions of the forwarding register, with the order models' counterexamples and resets in mid-traffic |
| `flow/vu/ci.sh` | the reduced vu through synthesis and global placement, and its constraints by `signoff run --early` |
| `flow/vu/ci_sdp.sh` | sdp on that start, then the stock flow with the legalization guard through detailed placement, clock tree and global routing: legal placement, every array cell on its site (`sdp::integrity -check` fails below a share of 1 or with no array cell), no overflow |
| `flow/lsu/ci.sh` | the reduced lsu through synthesis and global placement on the first netlist's die, positive estimated setup slack at both corners, and its constraints by `signoff run --early` |
| `flow/lsu/ci_sdp.sh` | sdp on that start, then the stock flow with the legalization guard through detailed placement, clock tree and global routing: legal placement, every array cell on its site (`sdp::integrity -check`), no overflow |
| `faults/run.sh` | each planted fault of `faults/faults.tsv` is caught by its check, two of them in the lsu's constraints |
| `make test` | the 145 CTest tests |

A clean CI run on this machine, from a fresh clone with an empty HOME, took 10 to 34 minutes, longest beside full-size runs: 650 s at commit `9fd5e6a` beside four full-size runs, 576 s at `65c454e`, 788 s at `5962477` beside two full-size starts, 811 s at `8dc77e2` beside eight full-size runs, and 2,030 s at `f03ae4b` (139 tests, the reduced lsu through the tool for the first time) beside five full-size judges and one route.

Full-size runs are make targets outside CI, with `build/` a link to a cache
folder outside the checkout:

| target | does |
|---|---|
| `make vu-start` | builds the frozen start through `3_3_place_gp.odb` and its digest |
| `make vu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl/sdp.tcl]` | the stock downstream flow from a start under a repair configuration of `flow/vu/repair/` |
| `make vu-judge RUN=name` | judges a routed run in fresh processes into `figures.json` |
| `make vu-compare A=base B=candidate [NOISE=rerun] [CONTROL=run]` | the before-and-after table with a pass or miss per bar; with a legalized control the setup bars are judged against the better of the baseline and the control, and the legalization's gain and the arrays' gain are given apart |
| `make vu-legal-control` | the start legalized once by the tool's hand-off procedure (`flow/common/legalize_start.tcl`), then the baseline's downstream flow |
| `make vu-sdp-legal` | the tool with `handoff_legalize 1` (`flow/vu/sdp-legal.cfg`), then the baseline's downstream flow |
| `make vu-sdp RUN=name CONFIG=name [SDP_CONFIG=file]` | sdp on the frozen start (`flow/vu/sdp.cfg` by default), then the downstream flow with the legalization guard |
| `make vu-integrity RUN=name` | the share of array cells on their planned sites after detailed placement, global routing and detailed routing |
| `make vu-bound RUN=name` | the placement bound of a routed run: the wire-dependent delay of its failing paths against a third of its TNS |
| `make vu-swing A=base B=candidate REV=commit` | splits the TNS change of a candidate run by stage into parasitics, clock arrival and post-tree repair |
| `make vu-scatter` | the tool's result with its arrays shifted by one site or one row, each routed and judged (needs a kept array) |
| `make vu-spread` | the baseline's scatter while no array is kept: the cells of the tool's candidate datapaths moved as a whole on the start by one site east or west or one row north, each routed and judged |
| `make vu-clock-paths RUN=name` | the clock paths of a judged run's failing endpoints: launch and capture arrivals, the shared part of the tree and the skew bound |
| `make vu-launch-F` | clock probe: the launch registers of the product datapaths gathered at their capture registers with spread F, routed and judged |
| `make vu-all` | every recorded full-size result from committed files: the start, the four repair configurations, the noise rerun, the tool's runs with nothing selected and with `flow/vu/sdp.cfg`, the bound, both kinds of scatter runs, and the compaction and launch probes with the clock paths, `VU_JOBS` (3) runs at a time |

The lsu has the same targets under `lsu-`, each for the netlist that
`NETLIST` names (`first`, the default, or `drop`), whose parameter set and
measurement record (clock period and downstream repair configuration) lie in
`flow/lsu/NETLIST/`; `LSU_BUILD` overrides the build folder
(`build/lsu-NETLIST`):

| target | does |
|---|---|
| `make lsu-start` | synthesis, floorplan and global placement of the netlist, the start digest and its figures |
| `make lsu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl]` | the stock downstream flow under a repair configuration of `flow/lsu/repair/` |
| `make lsu-judge RUN=name` | judges a routed run into `figures.json`, timed at the run's own period, against the netlist's own sign-off limits (`signoff/lsu.limits.toml`, or `signoff/lsu-drop.limits.toml` for the drop); a run is judged again only when its final databases or the judge's inputs change, and a check whose tool was killed by a signal (sign-off's `exited with -9`) is no verdict: the call fails and the next one runs that check alone again; `REDO="check ..."` does so by hand |
| `make lsu-compare A=base B=candidate [NOISE=rerun] [CONTROL=run]` | as `vu-compare` |
| `make lsu-sdp RUN=name [CONFIG=name] [SDP_CONFIG=file]` | sdp on the start (`flow/lsu/sdp.cfg`), then the downstream flow with the guard in the measurement record's configuration |
| `make lsu-tool-sdp` | the tool's run (`RUN=sdp`), judged, with its integrity |
| `make lsu-tool-none` | the tool with no trial (`flow/lsu/sdp-none.cfg`); fails unless its database is the start file |
| `make lsu-legal-control` | the start legalized once by the tool's hand-off steps, then the measurement record's configuration, judged |
| `make lsu-sdp-legal` | the tool with `handoff_legalize 1` (`flow/lsu/sdp-legal.cfg`) |
| `make lsu-noise` | the unedited rerun of the chosen configuration, whose final DEF and netlist must equal the baseline's |
| `make lsu-scatter` | the tool's result with its kept arrays moved as a whole by one site east or west or one row north, each routed with the guard and judged (needs a kept array) |
| `make lsu-spread` | the candidate datapaths of the tool's run shifted on the start by a site east or west or a row north, and two of those shifts legalized once by the hand-off steps, each routed and judged |
| `make lsu-bound RUN=name` | the placement bound of a judged run |
| `make lsu-drop-refusal` | replays the first netlist's change list on the drop's start; passes only when it is refused with `SDP-008` and the database is unchanged |
| `make lsu-all` | both netlists side by side: each start, its stock configurations, the no-edit run, the legalized control, the tool's run, the rerun, the bound, and the scatter runs where the tool kept an array or else the spread runs, then the refusal check; runs that are up to date are not made again; every run is a job of its own, and at most `LSU_ROUTE_SLOTS` (7) downstream flows, `LSU_JUDGE_SLOTS` (4) judges and `LSU_RUN_SLOTS` (8) of the two together run at once across both netlists, so that judges take the routes' places as these end; the scatter or spread runs start once the tool's report is written |
| `make model` | the order models of the lsu and their fault variants, outside CI (rumur) |

Each stage, sdp included, reruns only when the content digest of its inputs
changes. `flow/vu/plan_picture.py` draws a plan over its snapshot for the run
records.

Using the tool on a placed database, in a fresh `openroad` process:

```tcl
read_db 3_3_place_gp.odb
source tcl/sdp.tcl
sdp::run -config flow/vu/sdp.cfg -out sdp_out
write_db 3_3_place_gp_sdp.odb
```

## Status

Figures come from the commits and runs named in `runs/`. The vu's RTL
changed at `b5f8da5` (host port resets and the sequencer's reset), so the
vu's present figures come from a third start, built and routed with the
files of `b5f8da5` and judged with the judge of `ddbb532`, whose timing
sessions were made again with the slew and capacitance counts of `0fa92a1`;
the margin, rerun and spread runs were judged with the judge of `0fa92a1`
(`runs/vu-start-3.md`); the vu figures of the releases and of every other
vu record belong to the first and second starts. From `ddbb532` on,
sign-off holds the lsu's SRAM read data pins to their own 0.064 pF and
`make lsu-judge` checks their loads (known issue 31). The full-size
figures of the second start were made with the tool and flow of commit
`07fa00d`, the 1250 ps clock files of `022c11c` and the judge of `d7c906d`;
the 118 tests passed in CI at `65c454e` and at `9fd5e6a`. The scatter runs,
clock paths and launch probes on the second start were made with the flow of
`38b8f26` and the probes and measurement scripts of `22d58e6` to `f557e80`.
The runs of the second release were made with the tool of `3052837` on the
vu (`runs/vu-handoff.md`), the lsu flow of `e1cc68d` for the clock runs
(`runs/lsu-clock.md`), and on the lsu's first netlist the stock runs from the
files of `e2b8812`, the tool of `83ba7f8` and the repair record of `455a2f9`
(`runs/lsu-baseline.md`, `runs/lsu-sdp.md`, `runs/lsu-handoff.md`); the
drop's runs are named in `runs/lsu-drop.md`. The lsu figures were read at
`614d19a` and later. The drop's runs at 10.2 and 10.8 ns and the first
netlist's figures of the release run were made in a clean clone from the
files of `5962477` and `403eb35` (`runs/release-2.0.md`); both starts, the
drop's stock runs at 11.3 ns and the refusal were made again in a clean
clone at `66bca73` on a new machine. In that clone, the drop's rerun,
legalized control, tool's run and scatter runs at 11.3 ns and the first
netlist's rebuffer run were routed from the files of `e54c826` and
`8c00a7e` and judged with the judge of `8c00a7e`; their figures are read
in `runs/lsu-drop.md` and `runs/release-2.0.md`. The release run of
release 2.0, a fourth clean clone, made and judged its runs with the files
of `ab6be15` and ended at `0331874`, which changes only how `make` redoes a
killed check; its figures are in `runs/release-2.0.md` and are those given
here for the lsu unless another run is named. The 142 tests passed in CI
at `30d742d`. At `2ad4a80` the lsu flow's pre-route hook puts one antenna
diode on each SRAM input net in place of one at each pin, so every lsu run
downstream of clock tree synthesis differs from release 2.0's from that
commit on; only four of the drop's runs and five of the first netlist's
were made with it (`runs/lsu-diodes.md`).
The release run rebuilt the start
and every full-size run of the first release from a clean clone of release
1.0 (`65c454e`) and read the same figures (`runs/release-1.0.md`).

| part | state |
|---|---|
| specification (`doc/spec.rst`), user guide (`doc/guide.rst`) and review table (`doc/design_review.rst`) | written; every review finding names its test or run |
| engine: site model, extraction, arrays derived from global placement (ordered assignment, folding across cuts, strips, mirrored lanes, packed shape), grid arrays, ranking, session | built, tested on small cases, run on the full vu |
| front end: snapshot, incremental trial timing, trials one at a time, confirmation on a scratch route or tree, outputs, replay, guard with tight regions, integrity | built, tested on small cases, run on the full vu, and on small IHP SG13G2 cases |
| tests | 146 CTest tests, all passing in a local run at `33d2e68` and in `.ci/run` from a clean clone at `2f14611` (6 planted faults caught; 2,156 s beside three vu routes); `judge_counts` is new and fails on a copy of the timing session that takes the timer's own capacitance count, as `flow/judge/timing.tcl` did before `0fa92a1`; 145 before it, all passing in a local run at `35d49f4` and in CI at the landing of `e7e9391`, of which `dout_load` and `lsu_judge_loads` are new and fail on the judge and `flow/lsu/lsu.mk` of `8b638bf` (no check of the SRAM read data load), `integrity_check_sram1` is new and fails on the front end of `ddbb532` (no `sdp::integrity -check`); 142 before them, of which `lsu_judge_redo` is new and fails on the `flow/lsu/lsu.mk` of `832d19d` (6 of its 9 steps: a killed check there counts as judged); all 142 passed in a clean CI run at `30d742d` (6 planted faults caught; 1,205 s beside four lsu judges); 141 before it, of which `release_arrays_sram1` is new and fails on the front end of `9ecf0f1`, which has no `sdp::release_arrays`, and on ten faulty copies of the command and its hook; all 141 passed in clean CI runs at `e319454` and `aaa79c7` (6 planted faults caught; 1,887 s and 1,375 s beside the release run); `shift_regions_sram1` fails on the scatter edit of `e54c826`; all 140 passed in clean CI runs at `8c00a7e` and `c4ccb74` (6 planted faults caught; 3,783 s and 1,692 s beside full-size routes and judges), 139 at `f03ae4b`, 138 at `5962477` and `8dc77e2` (`setup_target_*`, `noedit_*` new since release 1.0); 118 passed in CI at `65c454e` and `9fd5e6a` |
| planted faults | six (engine twice, front end, vu constraints, lsu constraints twice); F5 and F6 were run alone and caught by the reduced lsu's slack check, which `signoff --early` alone would not have done |
| vu test block, bench and block specification | built. Since `b5f8da5` the host port refuses a request at every host edge more than the setup time after a core reset is asserted, in either phase of `host_clk` (known issue 8), answers ABORT only to a request accepted before the assertion, lets a request standing at a host reset finish in the core, and the sequencer takes its reset at a core clock edge, so that write-back moves no SRAM input apart from its enable. The bench's directed cases for these (`host_reset_in_flight`, `core_reset_before_edge`, `core_reset_pulse`, `core_reset_in_write_back`) fail on the RTL of `7f2bd19` and pass on `b5f8da5`'s in both configurations; the full third start's synthesized netlist passed `tb/vu/gate.sh` |
| reduced vu in CI | through sdp, legalization with the guard, tree and global routing, with every array cell on its site and no overflow |
| full vu start | third start, with the RTL of `b5f8da5`, at the same 1250 ps core clock: sha256 `270cf418...5d48`, 44,999 cells after synthesis, func slow-corner WNS -144.4 ps and TNS -13,038.2 ps at placement (`runs/vu-start-3.md`). The second start (`66601c69...438c`, RTL before `b5f8da5`, `runs/vu-start-2.md`) read -137.3 ps and -8,599.9 ps; the clock was moved to 1250 ps from 1150 ps on it (`runs/vu-clock-2.md`) |
| full vu baseline and noise | third start: default routed and judged at WNS -97.22 ps (7.8% of the period, inside the clock window) and TNS -1,232.8 ps with no DRC violation, no hold, slew or capacitance violation, and equivalence passing; the legalized control at -81.89 ps and -914.7 ps (`runs/vu-start-3.md`). Treeonly read -116.79 ps and -2,950.1 ps, rebuffer -152.76 ps and -3,796.0 ps and margin -95.51 ps and -1,386.7 ps, so the default stands as the baseline among the four configurations. The rerun gives the default's final DEF and netlist and every judged figure; the tool with nothing selected was not run on the third start (known issue 32). On the second start: the default was the baseline at -113.48 ps and -3,157.2 ps (`runs/vu-baseline-2.md`), treeonly read -130.38 ps and -4,031.8 ps, and the rerun and the tool with nothing selected reproduced the default's final DEF, netlist and every judged figure (`runs/release-1.0.md`) |
| sdp on the full vu | on the third start the tool made no trial: the derived arrays of the eight source-bank read lanes came out 1.10 to 1.37 times their global-placement wire, above the limit of 1.10, so it handed back the start file and its routed run has the default's final DEF and netlist (`runs/vu-start-3.md`). With the packed shape and no padding its four trials all lost TNS at placement, the product lanes 6,496.1 ps and the accumulator lanes 744.2 ps. On the second start, derived arrays keep nothing (`runs/sdp-vu-4.md`): the product and accumulator lanes come out 1.55 to 3.24 times their global-placement wire and two SRAM read-lane trials worsened TNS. The packed shape keeps nothing either (`runs/sdp-vu-5.md`), and lanes pulled in about their middle routed worse than a control that moves nothing (`runs/vu-compact-probe.md`). Gathering the operand registers of the product lanes at their product registers, so that the clock tree serves both from one branch, routed 826.3 to 879.7 ps of TNS worse (`runs/vu-launch-probe.md`). Earlier attempts on the first start are in `runs/sdp-vu-1.md` to `runs/sdp-vu-routed.md` |
| scatter and clock paths on the full vu | third start: the placement bound is the whole TNS of the baseline (1,232.8 ps) and of the legalized control (914.7 ps), and equal launch and capture clock arrivals could give back 69.2% of the baseline's TNS; 31 of its 47 failing endpoints have registers that share only the root of the clock tree (`runs/vu-start-3.md`). The product and accumulator lanes shifted by one site east or west or one row north on the start route at -1,086.8, -972.4 and -1,104.0 ps, so with the baseline a mean of -1,099.0 ps and a standard deviation of 106.6 ps, and the TNS bar lies 4.6 standard deviations above the mean. Second start: the tool's candidate datapaths shifted by one site or one row on the start route 197.8 ps of TNS apart with the baseline (standard deviation 91.4 ps), and about 220 ps better when the shifted start is legalized once before the flow (`runs/vu-spread.md`); half of the baseline's TNS is clock skew, and without the 5% derates its TNS would be -242.5 ps (`runs/vu-clock-paths.md`) |
| first-release bars on the full vu | third start: setup TNS and WNS missed, since the tool changed nothing: -1,232.8 ps and -97.22 ps against a TNS bar of -609.8 ps (two thirds of the legalized control's -914.7 ps) and the control's WNS of -81.89 ps; the compare step gives the legalization's gain as 318.1 ps of TNS and the arrays' as none. Legal placement, no new DRC, equivalence, overflow, hold, slew, capacitance and area met, since nothing changed (`runs/vu-start-3.md`). On the second start the same bars were missed the same way against the control's -2,798.9 ps and -97.67 ps (`runs/vu-handoff.md`) |
| tool changes of the second release | slices staggered over tiers of rows where bits run along the sites (R21), hold charged by its change from the start at both corners with a reserve sized from the kit's hold cell (R22), `handoff_legalize` (R23) with `improve_placement` held to the stock limit of 5 sites and 1 row, `setup_target_fraction` for a start that meets timing at placement, and the start file handed back byte for byte when nothing changed, each specified in `doc/spec.rst` and tested (`derived_tiers_ihp`, `select_hold_ihp`, `judge_hold`, `handoff_*`, `setup_target_*`, `noedit_*`). The default of `handoff_legalize` stays 0, decided from routed samples of both settings on both blocks (`runs/lsu-handoff.md`) |
| lsu block | testbench (`tb/lsu`: reduced, first and drop sets pass; five planted RTL faults each fail it), specification (`doc/lsu.rst`), order models (`make model`: both pass, 17 fault variants fail on their checks; they found the drain fault now fixed by the young-entry hold-off), RTL at both parameter sets, review rows R20 to R24 |
| lsu flow, clock and baseline | `flow/lsu` routes the first netlist with no router violation, DRC marker or overflow, and equivalence passing; its synthesis gives 32,056 cells without buffers (known issue 14). The clock is 9.3 ns, where the default run read WNS -0.787 ns, 8.5% of the period (`runs/lsu-clock.md`); the start is `6b154c4b...a92e` (`runs/lsu-start.md`). Of the four stock configurations, rebuffer is the baseline: func slow-corner TNS -28,257.7 ps and WNS -660.38 ps, with hold, DRC, overflow and equivalence passing and three SRAM `A_DIN` pins over the slew limit; default, margin and treeonly read -40,996.0, -31,623.5 and -49,958.8 ps (`runs/lsu-baseline.md`). The rerun gives the baseline's final DEF and netlist and its figures; the tool with no trial hands back the start file. The legalized control routed at -65,691.4 ps and WNS -1,021.91 ps. The placement bound equals the whole TNS, since every failing path's wire delay exceeds its slack |
| sdp on the full lsu | the tool of `83ba7f8` with `flow/lsu/sdp.cfg` keeps no array on the first netlist (0 of 5 trials; `runs/lsu-sdp.md`) and hands the flow the start file, so its routed run gives the baseline's final DEF and netlist. Three settings were tried: against zero every trial left TNS unchanged, since the start fails only at `req_ready`; against a target of 10% of the period, set from the 882 ps median loss of the lookup's endpoints between the start and sign-off, four trials worsened and one was dropped at the confirmation; with `wire_share 0.5` all eight trials worsened. On the drop it keeps none of 7 |
| second-release bars on the lsu first netlist | setup TNS missed: the tool's routed result equals the baseline (-28,257.7 ps, -660.38 ps), against a TNS bar of -18,838.5 ps; the WNS bar (no worse) passes in the compare step only because nothing changed; the baseline is better than the legalized control. Legal placement, no new DRC, equivalence, overflow, hold, slew, capacitance and area are met, since nothing changed. The five spread runs, each the tool's candidate datapaths moved by a site or a row on the start, routed at -65.2 to -111.9 ns, so the baseline lies far outside its own scatter (`runs/lsu-sdp.md`) |
| second-release bars on the lsu drop (11.3 ns) | setup TNS and WNS missed, and the fast corner's slew. The tool keeps one array (19 cells of the store buffer's `older_mask`, 7.5 ps of target TNS at placement). In the release run at `ab6be15`, through the guarded route stage and the final stage that takes the tool's groups off, its routed result read TNS -143,451.6 ps and WNS -2,076.81 ps against the baseline's -84,240.7 and -1,277.53 ps (treeonly, the better reference; the legalized control read -133,280.1 and -1,599.45 ps), so the TNS bar is -56,160.5 ps; the compare step gives the legalization's loss as 49,039.4 ps and the arrays' as 10,171.5 ps. Sign-off's placement check passes, and so do DRC (0), routing, equivalence, overflow, hold, the slow corner's slew (133 against 162) and capacitance (4 against 8) and cell area (-0.07%); the fast corner's slew fails with 16 SRAM `A_BM` pins over the limit, as on the legalized control and the east scatter run, and none on the baseline: byte-mask nets driven by a hold delay cell and lengthened by the flow's antenna diodes after the last repair (known issue 28). With one diode a net (`2ad4a80`) the four runs of the compare step, made again, have no fast-corner slew miss, but the tool's run read TNS -211,666.8 ps and WNS -2,100.01 ps against the baseline's -92,871.6 and -1,272.96 ps with the same netlists (`runs/lsu-diodes.md`). Integrity 1.0000 after detailed placement, global routing and detailed routing. Its three scatter runs read -164.8, -192.2 and -168.4 ns with the array whole; with the tool's run a mean of -167.2 ns and a standard deviation of 20.0 ns, so the array's effect is lost in the flow's response to any change of the start (known issue 26; `runs/release-2.0.md`). Finished by hand at `e54c826` before the route and final stages were fixed (known issues 22 and 30), the same run had read -133,339.9 ps and -2,079.05 ps and its three scatter runs -164.8 to -194.4 ns. The rerun at `8c00a7e` passed `make lsu-noise` with equal DEF, netlist and figures. Runs and commits in `runs/lsu-drop.md` and `runs/release-2.0.md` |
| release 1.0 | commit `65c454e`; the release run from a clean clone reproduced every recorded figure (the rebuffer WNS within 0.01 ps, known issue 12); its noise check failed on database digests that differ with equal DEF and netlist, and its scatter step failed since no array is kept (`runs/release-1.0.md`) |
| second release | made: release 2.0 (below). The lsu's first netlist has its start, four stock runs with rebuffer the baseline, rerun, no-edit run, legalized control, bound, the tool's run and five spread runs; the drop has its start at 11.3 ns, five stock runs with treeonly the baseline, rerun, no-edit run, legalized control, bound, the tool's run with one kept array, three scatter runs and the refusal of the first change list. The drop's clock moved from 9.3 to 10.2, 10.8 and 11.3 ns: at 10.2 ns its five stock runs read 11.1% to 16.6% of the period below zero, and at 10.8 ns its baseline, drtantenna, read 12.7% (TNS -84.96 ns) while margin alone lay inside at 9.3% (`runs/lsu-drop.md`); at 11.3 ns its baseline, treeonly, read TNS -84.24 ns and WNS -1.278 ns (11.3%), outside the window again, and the clock was not moved a fifth time (known issue 29). The release run, `make lsu-all` from a fourth clean clone at `ab6be15` ended at `0331874`, rebuilt both starts and all 22 runs with the recorded digests, judged all 22 with the recorded figures but for the drop's tool run and two scatter runs, first made through the fixed route and final stages (known issues 22 and 30), and passed the noise checks of both netlists and the refusal; the drop's placement bound, made there for the first time, is its whole TNS, 84,240.7 ps (`runs/release-2.0.md`). Earlier clean clones at `5962477` to `da6be17` made its parts and are kept in the same record |

## Release 1.0

Release 1.0 is commit `65c454e`. It is the first release's tool, flow and
tests, with the first release's setup bars missed (known issue 1). `make
vu-all NUM_CORES=2` from a clean clone of that commit rebuilt the start with
its digest `66601c69...438c` and gave the figures of this README for the
baseline configurations, the rerun, the tool's runs and the placement bound
(`runs/release-1.0.md`). The commits after it change only the run records,
this README, and in `make vu-all` the engine build, the noise check and
the order of the scatter step (known issue 12).

## Release 2.0

Release 2.0 is commit `30d742d`. It adds to the first release the IHP
SG13G2 load-store unit (RTL at both parameter sets, testbench, order
models, flow, clock records and sign-off files), the tool's tiers of rows,
hold reserve and hand-off legalization setting, the netlist drop and its
refusal, the compare step against the better of the baseline and the
legalized control, and the user guide's IHP and drop chapters. Its 142
tests passed in a clean CI run at that commit (1,205 s, 6 planted faults
caught). Its release run, `make lsu-all` from a clean clone with an empty
build cache folder and HOME, ran at `ab6be15` and ended at `0331874`;
neither differs from `30d742d` in a file that a stage, the tool or a judge
reads (`0331874` changes how `make` redoes a killed check, `30d742d` adds
its test). It rebuilt both starts and all 22 runs of both netlists with
the recorded digests and judged each with the recorded figures, but for
the drop's tool run and two of its scatter runs, first made there through
the fixed route and final stages (`runs/release-2.0.md`). The commits
after it change the run records, this README, at `2ad4a80` the lsu flow's
antenna diodes at the SRAM inputs (known issue 28), at `b5f8da5` the vu's
host port and sequencer reset with their bench cases, at `ddbb532` the lsu's
sign-off limit on the SRAM read data pins and its load check (known issue
31), and at `77919f2` the CI steps' integrity check.

The bars of both releases, each judged against the better of the baseline
and the legalized control, on the slow corner of the func mode:

| block | setup TNS | setup WNS | other bars | run and commit |
|---|---|---|---|---|
| vu, 1250 ps | missed: -3,157.2 ps against a bar of -1,865.9 ps (the legalized control's -2,798.9 ps less a third) | missed: -113.48 ps against the control's -97.67 ps | met, since the tool changed nothing: legal placement, no new DRC, equivalence, overflow, hold, slew, capacitance, area | `runs/vu-handoff.md` (tool of `3052837`), `runs/release-1.0.md` (`65c454e`) |
| lsu first netlist, 9.3 ns | missed: -28,257.7 ps against -18,838.5 ps (the baseline, rebuffer, better than the control's -65,691.4 ps) | passes, equal to the baseline's -660.38 ps, since nothing changed | met, since nothing changed; 3 slow-corner slew misses at SRAM `A_DIN` pins on the baseline and the tool's run alike | release run at `ab6be15` |
| lsu drop, 11.3 ns | missed: -143,451.6 ps against -56,160.5 ps (the baseline, treeonly, -84,240.7 ps) | missed: -2,076.81 ps against -1,277.53 ps | fast-corner slew missed (16 SRAM `A_BM` pins against none, known issue 28); legal placement, DRC, equivalence, overflow, hold, slow-corner slew and capacitance and area (-0.07%) met | release run at `ab6be15` |

The baseline's clock window (routed slow-corner WNS within 5 to 10% of the
period) is met on the vu (9.1%) and the lsu's first netlist (7.1%) and
missed on the drop (11.3%, known issue 29).

These are release 2.0's figures. The vu's were made on the second start,
before the RTL change of `b5f8da5`; on the third start the same bars are
missed against the legalized control's -914.7 ps and -81.89 ps, with the
default run at -1,232.8 ps and -97.22 ps (7.8% of the period, inside the
clock window; `runs/vu-start-3.md`). The lsu's were judged with sign-off's
0.6 pF limit on the SRAM read data pins (known issue 31).

## Known issues

This list holds every missed target, failing test, weakness found and part
not yet built.

1. The first release's TNS and WNS bars are missed. On the first start (1150
   ps), three variants of grid arrays gave a best routed result of TNS
   -4,296.1 ps and WNS -119.6 ps against -4,284.2 and -113.76 ps
   (`runs/sdp-vu-routed.md`). On the second start two methods of the tool
   have been tried, and neither kept an array, so the routed result of each
   equals the baseline, -3,157.2 ps and -113.48 ps against a TNS bar of
   -2,104.8 ps; two probes outside the tool (compaction, and launch registers
   gathered at their capture registers) routed worse than their control or
   the baseline. Arrays derived on tracks and strips (`runs/sdp-vu-4.md`)
   stretch a product lane to 2.41 to 3.24 times its global-placement wire,
   because global placement packs a product lane of about 91 cells a bit into
   a plane with several bits to a row. The packed shape keeps that plane
   (`runs/sdp-vu-5.md`): the product lanes come out 1.17 to 1.32 times their
   global wire with the padding reserve and 1.08 to 1.13 without it, and
   pulling a lane in only lengthens it, since global placement already packs
   it to its density limit. Without the reserve the product trial lost
   7,569.8 ps of placement TNS, and the best accumulator trial gained 60.3 ps
   (0.7%) with a WNS 0.110 ps worse. The placement bound of the second
   start's baseline is 3,151.7 ps against a third of the TNS, 1,052.4 ps
   (`runs/vu-bound-2.md`); it counts every wire-dependent delay, while the
   stock legalizer of the default run costs only 55.2 ps of placement TNS, so
   global placement leaves little of that delay to an array. On the first
   start the bound was 4,220.5 ps against 1,428.1 ps (`runs/vu-bound-1.md`),
   and the swing of the first routed tool run split into parasitics -293.0,
   clock arrival +395.5, post-tree repair -153.7 and other +10.8 ps
   (`runs/sdp-vu-swing.md`). Pulling the accumulator lanes in about their
   middle and letting the flow's detailed placement make them legal gained
   459.6 ps at placement but routed 213.4 ps worse than its control
   (`runs/vu-compact-probe.md`). That control, which only made the start
   legal once before the flow, routed at TNS -2,798.9 ps and WNS -97.67 ps,
   358.3 ps and 15.8 ps better than the baseline with the wire unchanged; the
   thread count is not the cause (`runs/release-1.0.md`). No scatter run of
   the tool's result can be made, since no array was kept; in its place the
   tool's candidate datapaths were shifted as a whole on the start by one
   site east or west or one row north, and routed at TNS -3,167.4, -2,969.6
   and -3,080.3 ps (`runs/vu-spread.md`): with the baseline a span of 197.8
   ps and a standard deviation of 91.4 ps, so the bar lies about eleven
   standard deviations from the mean. Two of those shifts legalized once
   before the flow, like the control, routed at -2,959.0 and -2,862.2 ps with
   WNS -100.04 and -104.78 ps, so an early legalization is worth about 220 ps
   of TNS and 18 ps of WNS on this block, an effect of its own but a fifth of
   what the bar asks; the tool does not yet make it. The clock paths of the
   baseline (`runs/vu-clock-paths.md`) show a second cause beside wire: 42 of
   its 74 failing endpoints have launch and capture registers that share only
   the root of the clock tree, with a mean skew of -35.0 ps, equal clock
   arrivals could give back 1,652.6 ps (52.3%), and without the constraints'
   5% derates the TNS would be -242.5 ps. A fourth method on the second start
   gathered each product lane's operand registers at its product registers so
   that the tree serves both from one branch (`runs/vu-launch-probe.md`): at
   a spread of 0.3 about their centre and onto the nearest product register,
   it routed at TNS -4,036.9 and -3,983.5 ps, WNS -115.83 and -131.41 ps,
   since the longer operand nets cost more than the 4 to 10 ps of skew that
   it gave back. The best routed result of the tool on the second start is
   still the baseline's; the cause is that global placement already packs the
   datapaths to their density limit, so that arrays, compaction and register
   moves each add wire, and half of the remaining TNS is the derated clock
   tree, which placement does not reach on this block. The figures above come
   from the first and second starts. On the third start (`b5f8da5`,
   `runs/vu-start-3.md`) the tool again made no trial, since the derived
   arrays of the eight source-bank read lanes came out 1.10 to 1.37 times
   their global wire, so its routed run is the default's (-1,232.8 ps, -97.22
   ps), and the legalized control routed 318.1 ps of TNS and 15.3 ps of WNS
   better, against a TNS bar of -609.8 ps. With the packed shape and no
   padding the product lanes' trial lost 6,496.1 ps and the accumulator
   lanes' 744.2 ps at placement. The placement bound is again the whole TNS,
   and the clock weighs more than on the second start: equal launch and
   capture arrivals could give back 69.2% of the baseline's TNS (52.3%
   there), and 31 of its 47 failing endpoints have registers that share only
   the root of the tree. A shift of the product and accumulator lanes on the
   third start by one site or one row routes 128.8 to 260.4 ps better than
   the baseline, with no legalization before the flow, so the flow's
   response to any change of the start spans a fifth of the baseline's TNS
   (standard deviation 106.6 ps over four runs), and the bar lies 4.6
   standard deviations above their mean.
2. The legalization guard releases resized or adopted group cells that find
   no free run of sites (`sdp_left`), so they leave the array; tight region
   boxes stop at tap cells where the engine's padding skips them, so the hold
   reserve is overstated; via keep-outs can fall inside boxes; the padding
   comes from an environment variable. Many boxes at full size are untested,
   since no full-size array was kept.
3. Lanes are matched by shared cell functions (75%), and the enable search,
   word keys and arithmetic words use cut-offs chosen on the vu and the first
   small cases. They were run on cases they were not chosen on (three and six
   lanes, the area script at other widths, IHP SG13G2), where the lanes,
   enables and entry words came out as the RTL has them. A sum beside a
   carry-in port and an operand decoded for an 8-bit and a 6-bit adder now
   come out as the RTL has them and have tests. The register file and the
   program store form one datapath, as the specification states. A case that
   has not been tried may still show similar misses.
4. A trial takes 2 to 9 s on the full vu with incremental timing, but the
   confirmation adds 263 s on a scratch route and 387 s on a scratch tree, and
   the engine's plan takes 34 to 39 s with strips. Trials are timed on the
   start's scratch repair while the confirmation repairs after the move, and
   they disagree (select_repair: -81 against -226 ps). The confirmation on a
   scratch tree runs without the flow's SRAM clock hooks and post-tree repair.
   A GCell grid is left in the result database. With the packed shape and no
   padding on the full vu, the product trial took 31.1 s, over the 30 s
   budget, and the confirmation's second scratch clock tree in one process
   crashed OpenROAD (signal 11 in `cts::TritonCTS::addBuilder`), so that
   configuration is confirmed on a scratch route only
   (`flow/vu/sdp-packed-route.cfg`, `runs/sdp-vu-5.md`). A crash of the host
   tool cannot be caught by the front end, so such a run ends without its
   error message and writes no result; the start database on disk is not
   touched.
5. Derived arrays: an anchored lane is not bounded horizontally by its pins
   (sram1: 6 to 15 um against pins 45 um away); mirrored copies are made only
   for mirrored anchors of the same master, which the vu has none of; strips
   are made only for free lanes whose bits go up the rows. Three tests run on
   the grid method or a raised wire share for that reason (run_checks_adder_ihp
   at 1.235, select_repair at 1.570, engine_shared_cells at 1.2). The packed
   shape (`packed_shape 1`, off by default) places cells one at a time by a
   greedy nearest-site rule, which moves cells further than the stock
   legalizer; it gives up the bit alignment of an array, and its parts may
   share bits.
6. The grid method keeps its own weaknesses (the wire guard, free arrays sized
   at the local density) under `array_method grid`. The cluster and density
   tests (`array_*_mult16`) depend on global placement choosing a cluster.
7. The reduced vu meets its relaxed clock, so its CI configuration
   (`flow/vu/sdp-ci.cfg`) sets `candidate_fraction 1`.
8. The assertion of the vu's `core_rst_n` has a setup time against each
   rising edge of `host_clk` (`doc/vu.rst`, Core reset seen from the host):
   the clear path to `host_req_ready` plus the host's output delay of 40% of
   the period, 972 ps at the 1,500 ps host period. OpenSTA with preset and
   clear arcs gives the path 336 ps at the slow corner in the placed reduced
   configuration and 372 ps in the third start's routed default run with
   sign-off's parasitics (`runs/vu-start-3.md`). An assertion inside the
   setup time at an edge where a request is offered can be sampled
   differently by the host and the port, so the system's reset controller
   must keep it out, and the setup time exceeds half the host period. The
   path starts at an asynchronous clear, which the constraints do not time,
   so no sign-off check holds it.
9. Gate-level simulation of the vu uses cell models that Yosys writes from the
   kit's Liberty (`tb/vu/gate.sh`) and is not in CI. The test blocks are held
   to a smoke test, not to coverage or mutants.
10. The swing split (`make vu-swing`) depends on the order of its steps.
    `flow/vu/bound.tcl`'s checks for an empty endpoint set and for a path
    mismatch were seen to fail on bad inputs made by hand from a full-size run
    (`runs/vu-bound-2.md`); no test in CI exercises them, since they need a
    routed and judged run.
11. The second start at 1150 ps was not routed (its runs were ended by a
    machine stop and by the kernel's out-of-memory handler); the clock moved
    to 1250 ps on an estimate, and the routed default run at 1250 ps then
    confirmed the window (`runs/vu-clock-2.md`).
12. The release run's noise check (`make vu-noise` at `65c454e`) failed: the
    rerun's databases differ from the default's from `5_1_grt.odb` on, while
    its final DEF, netlist and every judged figure are equal. In
    `5_2_route.odb` two internal lists hold an entry once in one file and
    twice in the other; the cause inside OpenROAD was not traced. The check
    now compares the digests of the final DEF and netlist. The rebuffer
    configuration's WNS reads -124.0148 ps in the judge's figures and -0.12402
    ns in sign-off's summary line of the same run, so the two readings differ
    by under 0.01 ps. `make vu-all` at `65c454e` stopped before its scatter
    step once a run had failed; it now runs it anyway. Four detailed routers
    side by side need more than 48 GB (12.1 GB each), so `make vu-all` runs
    three at a time; the release run ran five at a time with a script outside
    the repository that held routers beyond the third. The scatter step fails
    while the tool keeps no array.
13. Release 2.0 took four clean clones, and `make lsu-all` does not fit in one
    session's eight hours on this machine: the fourth clean clone's run took
    about 5.7 hours up to a session's stop and 1.5 hours after it, resumed
    from its stamps in the build cache folder that came back
    (`runs/release-2.0.md`). Where that folder is lost, the run starts again
    from nothing. The drop's default and margin runs at 11.3 ns were judged in
    full only in that run; before it their figures were sign-off's summary
    lines. At 9.3 ns the drop's default and rebuffer runs stopped in global
    routing (known issue 25). The lsu testbench has no functional or line
    coverage and was not run on a netlist. Before the release run, the judges
    of two of the first netlist's spread runs lost their routing check, and
    the drop's treeonly run at 9.3 ns its DRC check, to the kernel's out-of-
    memory handler (`runs/lsu-sdp.md`); the release run judged the spread runs
    again in full, and its routing checks killed the same way were redone
    alone.

14. The lsu's first netlist synthesizes to 32,056 cells without buffers
    (39,878 with the 7,822 buffers that the floorplan removes), 1.34 times the
    about 24,000 that the requirements give and 1.44 times the 22,290 of the
    derivation in `doc/lsu.rst`. The flow maps with ABC's area script, which
    maps for delay, and a quick synthesis without it gave 22,120. The design
    was neither padded nor cut to meet the figure.
15. The lsu's `req_ready` is a long combinational output (store buffer head,
    free count, bank arbitration) with an output budget of 40% of the period.
    At 8.5 ns it read -0.596 ns, and it varied by about 0.5 ns between starts,
    which makes the clock window of 5% hard to hit. Sign-off's slow corner
    also reads the store buffer's lookup path 0.55 ns worse than the flow's
    own parasitics, through placement's `sg13g2_buf_1` cells driving up to 240
    fF (`runs/lsu-clock.md`).
16. The judge of an lsu run took about 70 minutes alone and over two hours
    beside other runs up to `ab89817`, most of it in the kit's maximal DRC
    deck, which sign-off ran as one flat KLayout run with one thread
    (`threads=1`, `run_mode=flat` on KLayout's command line); in the release
    run at `da6be17` one DRC check ran 2 hours and 15 minutes and was still
    running. Sign-off splits that deck into its rule groups and runs them side
    by side only when it is given more than two cores, and the judge gave
    every check two; it now gives the DRC check four (`flow/judge/judge.tcl`).
    In the release run at `ab6be15` a judge then took 43 to 81 minutes beside
    other runs, bound by the two longest rule groups of the deck (4,416 and
    4,086 s on the first netlist's rebuffer run). The judges still bound how
    long `make lsu-all` takes: 22 judges, three at a time at `ab6be15`, whose
    release run widened the slots by hand to six once most routes had ended. A
    judge holds about 4 GB in its DRC check but up to 10 GB in its first
    minutes, while sign-off's routing check runs: with four judges starting
    together beside two judges and two routes, the kernel killed the routing
    checks of two (the first netlist's tool run and the drop's margin run),
    whose other checks stand, and `make` took their judges as done, since the
    judge wrote its figures with the routing check in error. Since then up to
    four judges and seven routes run, eight of both together, and `lsu-judge`
    takes a check killed by a signal for no verdict and runs it alone again at
    its next call (test `lsu_judge_redo`); four judges starting at once can
    still run out of memory beside routes. The fourth clone's run took more
    than the session's six hours: its routes ended after about 5.5 hours, and
    6 of 22 judges and the steps after them were left at the stop; resumed in
    the next session, those six took 38 to 44 minutes each, four at a time.
    `flow/judge/judge.tcl` and `compare.tcl` hold vu's paths and mode list in
    their text, and the lsu's wrappers (`flow/lsu/judge.tcl`, `compare.tcl`)
    rewrite those lines, each required to match once. `flow/lsu/flow.sh`
    repeats most of `flow/vu/flow.sh`. About 22% of the SRAM pins lie off the
    routing grid (DRT-0418 warnings), though routing ends clean. The strict
    antenna deck and LVS were not run on the lsu. The clock period stands in
    the measurement record and again, as sign-off's target and limits, in
    `flow/lsu/design.json` and `signoff/lsu.limits.toml` (the drop's in
    `flow/lsu/design-drop.json` and `signoff/lsu-drop.limits.toml`), which are
    changed with it by hand. The drop's stock runs at 10.2 ns were judged
    against the first netlist's 9.3 ns limits, so sign-off's period check
    failed on them (`runs/lsu-drop.md`).
17. The order models leave out reset, address generation, alignment and word
    and double sizes; the message model has no rotation, takes the lookup at
    the grant only and allows one load per lane in flight. Each store flips
    its bytes, so a load that skips exactly two stores to one byte would not
    show as a data error. Four requests were not shown to reach the case in
    which a freed entry is reused while an older load still holds it in its
    mask (`doc/lsu.rst`, Order models).
18. Hand-off legalization runs only when a trial was answered, so a run whose
    lanes are all refused before any trial is not legalized while a run with
    every trial undone is. It reads the flow's placement settings from the
    environment, so the tool and its control must run in the same environment.
    Its `improve_placement` now takes the stock limit of 5 sites and 1 row;
    the vu's recorded legalized control and legalized shifts were made without
    it, and the vu's control made with the limit was killed in detailed
    routing by the out-of-memory handler, so the vu's verdict against the
    control still uses the control made without the limit
    (`runs/lsu-handoff.md`).
19. Tiers split the whole box height, so a one-cell slice lands on the middle
    row of its tier rather than next to the pins, and "within one pitch of its
    pin" holds only for slices of one cell whose padding is no wider than the
    pitch. The hold cell is chosen twice, by the engine from Liberty and by
    the front end from the timer; they agree on both kits but nothing ties
    them. The guard's region boxes know only `padding_fraction`, so detailed
    placement may fill the hold-reserve sites.
20. `setup_target_fraction` does not move the candidate threshold, so a
    configuration must raise `candidate_fraction` with it or the datapaths
    between the two are never tried. The target figures are summed from slacks
    rounded to 0.001 ps, and the report gives them for the trials only, not
    for the final timing or the confirmation, where a dropped trial's target
    figure appears in no table. The tests of the setting run on ASAP7 cases
    with the confirmation off and one mode.
21. The confirmation on a scratch tree fails on the lsu: the kit's dummy load
    `sg13g2_inv_4` has no physical master in the tool's session (`CTS-0118`),
    and with `-dont_use_dummy_load` the second pass crashed OpenROAD in
    `repair_design` (`odb::dbModITerm::getParent`) after the first pass's tree
    was undone, when the repair counted 43,132 drivers against 42,171. The
    undo leaves objects that the design digest, which covers instances and
    connections, does not see. The lsu confirms on a scratch route.
22. OpenROAD's detailed placement finds a group cell's row in its region check
    by counting rows from the core's lower edge, while its grid counts them
    from the lowest row. The lsu's rows start 43 rows above the core's lower
    edge, under the lower banks, so every array cell failed the check
    (`DPL-0008`, then `DPL-0033`) or fell off the grid (a range error). The
    guard now raises the core's lower edge to the lowest row around each
    detailed placement, antenna repair and placement check while the tool's
    groups are on the design, and puts it back after (`sdp::core_begin`, test
    `guard_core_edge_sram1`, which fails on the guard of `66bca73`), so the
    reduced lsu through the tool (`flow/lsu/ci_sdp.sh`) passes and is in CI.
    The fault itself stays in OpenROAD: a `check_placement` run outside the
    guard's hook, as in a sign-off check, still fails on an lsu design with
    the tool's groups: sign-off's placement check fails so on the drop's tool
    run and its three scatter runs at 11.3 ns, while OpenROAD's
    `check_placement` on the same final databases passes with the core's lower
    edge at the lowest row and with the tool's groups taken off
    (`runs/lsu-drop.md`). Since `da6be17` the final stage of a guarded run
    takes the tool's groups and regions off the design before it writes
    `6_final.odb` and `6_final.def` (`sdp::release_arrays`, test
    `release_arrays_sram1`), so such a check no longer meets the fault: in the
    release run at `ab6be15` sign-off's placement check passed on the drop's
    tool run and west scatter run. The drop's 11.3 ns runs recorded in
    `runs/lsu-drop.md` were made before it. No test in CI runs the final stage
    with a kept array. The reduced lsu's CI start is placed with
    `GPL_ROUTABILITY_DRIVEN = 0`, unlike the full-size starts, to keep CI
    short.
23. On the full lsu the crossbar's bank registers (`u_xbar.bank_din`,
    `u_xbar.bank_bm`) come out as words of two bits, below `min_width`, so no
    datapath reaches an SRAM word and R21's tiers and R22's reserve were not
    exercised at full size; on the reduced lsu the same registers form words
    of 8 to 16 bits. The cause lies in the engine's extraction
    (`engine/src/extract.cpp`), traced on the snapshot of the first netlist's
    tool run: 15 of the 16 store buffer entries get no enable key, because the
    enable search grows through the entry's enable net itself and stops at its
    limit of 12 leaves, and the steering search finds 18 leaves against its
    limit of 16. The entries' bits then join across entries into column words
    by their first reader, so each bank bit reads its own set of column words,
    and the shape rule joins only the two flops that read the same bit of the
    drain word. On the reduced lsu the steering search finds 7 leaves and each
    entry is one word. A trial in a scratch copy (keeping a leaf that two
    cells of the grown cone read, joining parts of equal shape below
    `min_width`, and comparing whole cones) gave the first netlist 16 entry
    words of 32 bits, bank words of 33 and 8 bits and 9 datapaths anchored to
    an SRAM, left the vu's CI snapshot and three test snapshots unchanged, but
    failed one extraction check (decoder nets as enable controls) and gave the
    drop, whose entries are held only by several inputs together, no bank word
    at all. The trial is not in the tool; a fix needs an enable rule for holds
    made of several inputs. A second trial in a scratch copy added such a rule
    (sets of up to four inputs that together make D equal Q, taken from a cone
    that is not grown through nets of more than `min_width` readers): every
    store buffer entry of both netlists then gets an enable key and the
    engine's unit tests pass, but the first netlist's entry words come out
    whole only with the first trial's word rules, and the drop's entries split
    into 8-bit columns, with bank words of 2 to 7 bits. On the vu it joins
    sequencer words differently (`u_sequencer.ir` 12 to 20 bits) while its
    word and datapath counts stay, and extraction takes 60 to 80% longer.
    Neither trial is in the tool.
24. The undone scratch repair leaves the pins of some nets in another order. A
    run that changes nothing now hands back the start file, but a run with
    `handoff_legalize 1` and nothing kept writes the legalized control's
    design with 16 DEF lines in another order, so the two need not route
    alike.
25. The drop's default and rebuffer runs stopped in global routing with
    `GRT-0232` after the flow's antenna repair (163 violations, 304 diodes)
    crowded the pin edges. `flow/lsu/repair/drtantenna.mk` repairs antennas
    after detailed routing only; its run on the drop routed with no DRC marker
    and read WNS -1.654 ns. At 10.2 and 10.8 ns the default and rebuffer runs
    routed, and drtantenna stays among the drop's stock configurations.
26. On the lsu the routed TNS moves by tens of ns with a one-site shift of a
    few hundred cells: the baseline routed at -28.3 ns and its five spread
    runs at -65.2 to -111.9 ns, while every configuration meets timing on the
    flow's own parasitics at global routing. Sign-off reads the lookup 0.4 to
    0.9 ns worse than the flow (known issue 15), so the flow repairs paths
    that it believes met by chance. The TNS bar of 9.4 ns lies well inside
    that noise, and the lsu's placement bound saturates at the whole TNS, so
    it ranks nothing. On the drop, one antenna diode a net in place of one a
    pin (`2ad4a80`) left every final netlist of four runs byte for byte as it
    was and moved only the diodes, the cells around them and the routing, and
    the routed TNS moved by 0.5 to 68.2 ns (the tool's run from -143.5 to
    -211.7 ns, `runs/lsu-diodes.md`).
27. `signoff run --early` passes constraints that are tighter than the
    specification, so the lsu's planted constraint faults are caught by the
    reduced start's slack check instead. `faults/draw.tcl` gives every flow
    file the vu's check, and the lsu's rows had their check set by hand.

28. The second release's TNS bar is missed on the lsu's first netlist, whose
    WNS bar passes only because nothing changed. The tool kept no array under
    three settings of the selection (against zero, against a target of 10% of
    the period, and with a wire share of 0.5), so its routed result is the
    baseline's, -28,257.7 ps and -660.38 ps against a TNS bar of -18,838.5 ps
    (`runs/lsu-sdp.md`). The cause is the same as on the vu: arrays derived
    from global placement lengthen the wire of the lanes that they align, and
    on the lsu the failing lookup spans all 16 store buffer entries, whose
    cells global placement already keeps close. On the first netlist nothing
    made the method keep a gaining array. On the drop's start at 11.3 ns it
    kept one (the store buffer's `older_mask` bits, 7.5 ps of target TNS at
    placement, `runs/lsu-drop.md`), but that start meets timing at placement,
    so the gain is against the target of 10% of the period. On the drop the
    bars are missed as well: the tool's routed run read TNS -133,339.9 ps and
    WNS -2,079.05 ps when finished by hand at `e54c826` and -143,451.6 ps and
    -2,076.81 ps in the release run at `ab6be15`, against the baseline's
    -84,240.7 and -1,277.53 ps, and its three scatter runs -164.8 to -194.4 ns
    (-164.8 to -192.2 ns in the release run). The release run's compare step
    also misses the fast corner's slew bar on the drop: 16 SRAM `A_BM` pins
    over the limit, as on the legalized control and the east scatter run,
    against none on the baseline. The cause lies in the flow, not in the
    tool's cells: the drop's RTL ties the eight byte-mask pins of a bank word
    to one net, the pre-route hook (`flow/lsu/hooks/pre_grt.tcl`) puts an
    antenna diode beside every SRAM input pin, so each such net gets eight,
    and detailed placement moves them up to about 230 um from the pin edge
    when the rows next to it are full. Each of these nets is driven by a hold
    delay cell (`sg13g2_dlygate4sd3_1`) placed at clock tree synthesis, and
    the drop's repair configuration (treeonly) skips the repair after global
    routing, so nothing sizes the driver for the added wire. On the tool's run
    bank 2's mask net carries 0.120 pF and slews 0.422 ns at the fast corner
    against the SRAM's limit of 0.380 ns (bank 0: 0.385 ns); on the baseline
    the same driver sees 0.088 pF and 0.313 ns. The legalized control (banks 2
    and 3, 0.381 to 0.407 ns) and the east scatter run (bank 0's two mask
    nets, 0.382 to 0.428 ns) fail the same way: where the diodes land follows
    the placement near the SRAM pins, which every change of the start moves.
    Read with sign-off's fast parasitics and `report_check_types -max_slew` on
    the release run's final databases. Since `2ad4a80` the hook puts one diode
    on each SRAM input net at each macro: on the drop's baseline, tool's run,
    legalized control and east scatter run, made again with it, no fast-corner
    slew miss remains and the slow corner's misses fall (162 to 43 on the
    baseline, 133 to 8 on the tool's run), while the setup bars stay missed
    (TNS -211,666.8 against -92,871.6 ps, WNS -2,100.01 against -1,272.96 ps,
    `runs/lsu-diodes.md`). On the first netlist, its four stock runs and
    legalized control made with it keep rebuffer the baseline (TNS -27,573.2
    ps, WNS -754.75 ps) and its three `A_DIN` slew misses, data pins with a
    net each, whose cause was not traced. The drop's other runs and the first
    netlist's spread runs were not made with it. The array's 19 cells lie away
    from the failing paths, and every change of the start moves the routed TNS
    by tens of ns (known issue 26); the legalized control, which keeps no
    array, lost the same 49 ns. What differs from the vu is only that on the
    drop the start meets timing at placement, so trials are judged against the
    target and a small gain there is kept; it did not carry through routing.

29. The drop's clock window is not met yet. Over three periods the best stock
    run read WNS -1.654 ns at 9.3 ns (17.8%), -1.132 ns at 10.2 ns (11.1%)
    and, on the baseline by TNS, -1.374 ns at 10.8 ns (12.7%), where margin
    read -1.010 ns (9.3%). The same synthesized netlist read +527.3 ps of
    setup slack at placement at 10.2 ns and +107.8 ps at 10.8 ns, so the worst
    path moved by about 1 ns from one start to the next, twice the width of
    the window at these periods. The cause lies in the flow: timing-driven
    global placement weights only the nets that it finds critical at its own
    period, and sign-off reads the store buffer's lookup 0.4 to 0.9 ns worse
    than the flow's parasitics (known issue 15), so the flow stops repairing
    paths that sign-off finds failing. The rule was applied again (11.3 ns),
    where the baseline, treeonly, read -1.278 ns (11.3%) and the other four
    -1.43 to -1.58 ns, so the routed WNS stays near -1.1 to -1.7 ns whatever
    the period. The rule would now give 11.7 ns; the clock stays at 11.3 ns
    and this miss stays listed; a flow whose parasitics agree with sign-off's
    would change both netlists' starts. A second clean clone at `66bca73`
    rebuilt the 11.3 ns start with the same digest and its default and margin
    runs with the same readings.

30. The flow sourced the guard hook only ahead of detailed placement, the
    clock tree and global routing. The fill cell step ends in
    `check_placement`, so the drop's tool run and its three scatter runs
    routed and then stopped there with `DPL-0008` (known issue 22), and the
    antenna repair inside detailed routing placed its diodes outside the
    guard. `flow/lsu/flow.sh` and `flow/vu/flow.sh` now source the hook ahead
    of detailed routing and fill cells in a guarded run, and make a guarded
    route stage again. The runs recorded at 11.3 ns were finished by hand from
    their routed databases with the hook ahead of fill cells, so their antenna
    repair ran unguarded; no array cell moved (integrity 1.0000). The release
    run at `ab6be15` routed them again with the fix: the tool's run read 10.1
    ns of TNS worse than when finished by hand, with integrity 1.0000
    (`runs/release-2.0.md`). No test in CI reaches detailed routing or fill
    cells with a kept array.
31. Until `ddbb532`, sign-off held the lsu's SRAM read data pins (`A_DOUT`)
    to the SDC's design-wide limit of 0.6 pF, since the sign-off files listed
    them as macro pins, in place of their own 0.064 pF, the last load of their
    delay tables. Sign-off now reads their own limit, and `make lsu-judge`
    also checks every `A_DOUT` load at the slow and fast corners with
    sign-off's parasitics (`flow/lsu/dout_load.tcl`, tests `dout_load` and
    `lsu_judge_loads`). Every lsu figure recorded before that commit, release
    2.0's included, was judged with the 0.6 pF limit on those pins. Only the
    first netlist's baseline, rebuffer, was judged again with the new limit
    (`runs/lsu-dout-load.md`): its figures are unchanged, but one read data
    pin (`g_bank[2].u_sram/A_DOUT[16]`) carries 0.06454 pF at the slow
    corner, so the project's check fails the run, while sign-off's own
    capacitance check does not count that pin (known issue 33). The baseline
    of the first netlist therefore misses the capacitance limit on one SRAM
    pin by 0.5 fF, and the drop's runs were not judged with it.

32. On the vu's third start the four stock configurations, the unedited
    rerun, the legalized control, the tool's run and the three spread runs
    have been routed and judged, and the placement bound, the
    clock paths and the packed shape's trials made (`runs/vu-start-3.md`).
    The tool with nothing selected, the legalized spread runs and
    the compaction and launch probes were not recorded on it, so their
    figures and the conclusions drawn from them in known issue 1 belong to
    the second start, whose RTL differs in the host port and the sequencer's
    reset. `make vu-all` makes all of them from committed files. The spread
    and probe targets name the third start's datapaths since `c1c415c`;
    before it they named the second start's, which on the third start's plan
    are small four-bit datapaths.

33. Sign-off's capacitance check misses a load up to 1 fF over its limit.
    It reads the timer's list of violators, and the timer leaves out of that
    list and of its violation count any slack within 1e-15 of zero in SI
    units. The full listing of the same session marks the pin VIOLATED
    (`runs/lsu-dout-load.md`). Sign-off's verdicts on capacitance are
    therefore read with that gap, and sign-off's slew check with a gap of 1
    fs. Since `0fa92a1` the judge counts slew and capacitance violations
    from the timer's full listing (`flow/judge/timing.tcl`, test
    `judge_counts`). Figures judged before that commit used the timer's
    count. The sessions were made again with the new count for the vu third
    start's default, legalized control, treeonly, rebuffer and tool runs (no
    figure changed) and for the lsu first netlist's rebuffer run (its
    slow-corner capacitance count went from 1 to 2). Every other recorded run
    keeps counts that can be short by the pins within 1 fF of their limit.
