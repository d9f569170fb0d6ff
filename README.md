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
specified in `doc/vu.rst`), taken through the stock flow by `flow/vu/`.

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
| `tb/vu/run.sh build/ci-bench reduced` | the reduced vu passes its self-checking bench, with each reset alone in mid-traffic |
| `flow/vu/ci.sh` | the reduced vu (4,666 cells) through synthesis and global placement, and its constraints by `signoff run --early` |
| `flow/vu/ci_sdp.sh` | sdp on that start, then the stock flow with the legalization guard through detailed placement, clock tree and global routing: legal placement, every array cell on its site, no overflow |
| `faults/run.sh` | each planted fault of `faults/faults.tsv` is caught by its check |
| `make test` | the 60 CTest tests |

A clean CI run on this machine, from a fresh clone with an empty HOME, took 21 minutes (1,245 s at commit `07fdb63`).

Full-size runs are make targets outside CI, with `build/` a link to a cache
folder outside the checkout:

| target | does |
|---|---|
| `make vu-start` | builds the frozen start through `3_3_place_gp.odb` and its digest |
| `make vu-down RUN=name CONFIG=name [START=odb] [GUARD=tcl/sdp.tcl]` | the stock downstream flow from a start under a repair configuration of `flow/vu/repair/` |
| `make vu-judge RUN=name` | judges a routed run in fresh processes into `figures.json` |
| `make vu-compare A=base B=candidate [NOISE=rerun]` | the before-and-after table with a pass or miss per bar |
| `make vu-sdp RUN=name CONFIG=name [SDP_CONFIG=file]` | sdp on the frozen start (`flow/vu/sdp.cfg` by default), then the downstream flow with the legalization guard |
| `make vu-integrity RUN=name` | the share of array cells on their planned sites after detailed placement, global routing and detailed routing |
| `make vu-all` | every recorded full-size result from committed files: the start, the four repair configurations, the noise rerun, and the tool's runs with nothing selected and with `flow/vu/sdp.cfg` |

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

Figures come from the commits and runs named in `runs/`, the latest of them
`52c95bf`.

| part | state |
|---|---|
| specification (`doc/spec.rst`) and review table (`doc/design_review.rst`) | written; every review finding names its test or run |
| engine: site model, extraction, array placement, ranking, plan | built, tested on small cases, run on the full vu |
| front end: snapshot, scratch repair, trials, outputs, replay, guard, integrity | built, tested on small cases, run on the full vu |
| tests | 60 CTest tests, all passing at `8069213` and at `52c95bf` |
| planted faults | four (engine twice, front end, constraints), all caught |
| vu test block, bench and block specification | built; 49,995 cells after the flow's synthesis at full size |
| reduced vu in CI | through sdp, legalization with the guard, tree and global routing, with every array cell on its site and no overflow |
| full vu start | frozen at a 1150 ps core clock, sha256 `26c7569f...bdb0a`, slow-corner WNS -161 ps and TNS -13.3 ns at placement |
| full vu baseline and noise | the default repair configuration is routed and judged (`runs/vu-clock.md`): func slow-corner WNS -113.8 ps, TNS -4.28 ns, no DRC violation. The margin configuration (`flow/vu/repair/margin.mk`) was judged just before this landing at WNS -113.6 ps and TNS -4.49 ns, so the default is the better of the two; its run record is not written yet. The drive configuration and the noise rerun were still routing |
| sdp on the full vu | two attempts recorded (`runs/sdp-vu-1.md`, `runs/sdp-vu-2.md`); every trial undone, so the start stands |
| first-release bars on the full vu | not met (see known issue 1) |
| second release (IHP load-store unit, netlist drop) | not built |

## Known issues

This list holds every missed target, failing test and part not yet built.

1. The first release's TNS bar is not met. Two attempts on the full vu left
   every trial undone: the best trial made func-mode slow-corner WNS -291 ps
   and the latest -370 ps, against -161 ps at the start (`runs/sdp-vu-2.md`).
   A whole 5,100-cell lane placed as one block is longer in wire than global
   placement's spread, and the cells it displaces lose more. Only the middle
   band can hold a whole lane, so 27,305 cells stay `no_fit`. The third
   attempt, lanes split at their registers into stage datapaths, is not built.
2. Of the three stock repair configurations the default and margin ones are
   routed and judged; the drive configuration, the noise rerun, the tool's routed run and the
   judge's before-and-after table are not recorded, so no bar has been judged
   against the best baseline. The default configuration also fails sign-off's
   clock slew check at the typical corner (`runs/vu-clock.md`).
3. The legalization guard adopts repair buffers only into fenced arrays. The
   tool's own regions are inclusive, and a buffer adopted into a full
   inclusive region stopped the post-tree legalization (`DPL-0017`), so
   buffers on array nets are placed by the legalizer wherever it finds room.
4. Lanes are matched by shared cell functions (75%), not by equal slice
   signatures, since flat synthesis maps equal lanes to different gates. The
   enable search, the word keys and the arithmetic words use cut-offs chosen on
   the vu and the small cases only. On the vu the scalar register file and
   the program store share their read multiplexer and come out as one
   register-file datapath.
5. The trial time on the full vu was 30.3 s in the first attempt and 25.6 s
   in the second, against the aim of 30 s. Parasitics of the whole design are
   estimated again for every trial, since no incremental estimate kept the
   timer consistent.
6. No test covers the cluster shape, the move of a lane's shared cells into
   its array, the local density count or displaced cells inside array boxes.
7. The reduced vu meets its relaxed clock, so its CI configuration
   (`flow/vu/sdp-ci.cfg`) sets `candidate_fraction 1` to make every datapath a
   candidate.
8. The vu host port can accept a request for up to three host edges after
   `core_rst_n` asserts, since the reset reaches the port through a
   synchronizer. Such a request is never executed and is answered ABORT
   (`doc/vu.rst`, Core reset seen from the host).
9. Gate-level simulation of the vu uses cell models that Yosys writes from
   the kit's Liberty (`tb/vu/gate.sh`), and it is not in CI. The kit's own
   Verilog models give wrong results in Verilator, whose sequential primitives
   update at once, and in Icarus two of four clock settings read unknown values
   that were not traced.
10. The test blocks are held to a smoke test (the bench and its directed reset
    cases), not to coverage or mutants.
11. `sdp::run` has not been run on IHP SG13G2; only the site model is tested
    there, on a stock floorplan.
