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
OpenROAD, Yosys, Verilator and OpenROAD-flow-scripts (`$FLOW_HOME`).

```sh
make engine      # build/cmake/engine/sdp-engine
make test        # every CTest test (engine, front end, extraction cases, reduced vu)
```

`make test` is the test command that CI runs (`.ci/run`). Full-size runs are
make targets outside CI and are described in `flow/vu/` and `runs/`.

Using the tool on a placed database:

```tcl
source tcl/sdp.tcl
sdp::run -config my.cfg -out sdp_out
write_db 3_3_place_gp_sdp.odb
```

## Status

Figures below come from commit `9dfda8a` and the runs recorded in `runs/`.

| part | state |
|---|---|
| specification (`doc/spec.rst`) and review table (`doc/design_review.rst`) | written; the review table names the test or run for every finding |
| engine: site model, extraction, array placement, ranking, plan | built, tested on small cases and run on the full vu |
| front end: snapshot, scratch repair, trials, outputs, replay, guard, integrity | built and tested on small cases and on the full vu |
| vu test block, bench and block specification | built; full size 49,995 cells after the flow's synthesis (44,755 from the first synthesis count) |
| reduced vu in CI | synthesis, global placement, `signoff run --early`, sdp (17 of 17 trials kept), legalization with the guard, tree and global routing with no overflow and every array cell on its site |
| full vu start | frozen at 1150 ps, sha256 `26c7569f...bdb0a`, slow-corner WNS -161 ps and TNS -13.3 ns estimated at placement |
| full vu baseline and noise | running; not recorded yet |
| sdp on the full vu | run once (`runs/sdp-vu-1.md`): one array tried and undone, so the start stands |
| first-release bars on the full vu | not met: no array is kept, so TNS is not cut |
| second release (IHP load-store unit, netlist drop) | not built |

## Known issues

This list holds every missed target, failing test and part not yet built.

1. The first release's bars are not met. On the full vu seven of eight lanes
   find no legal fit and the one array that fits makes func-mode slow-corner
   WNS go from -161 to -730 ps, so it is undone (`runs/sdp-vu-1.md`). The
   cause is the placement of a whole 5,100-cell lane as one grid, and it is
   being traced. This is the first attempt on the TNS bar.
2. The routed baseline, its noise rerun and the tool's routed run with the
   judge's before-and-after table are not yet recorded.
3. `extract_mac8` fails: no arithmetic word is written for a product kept as
   a net, so its bit order by forward cones cannot be checked.
4. `place_sram1` and `place_sram2` fail: stages in an SRAM-anchored array
   count from the capture register, not from the SRAM pins that the
   specification now names as the source word.
5. The trial time on the full vu is 30.3 s, just over the aim of 30 s. The
   parasitics of the whole design are estimated again for every trial,
   because no incremental estimate kept the timer consistent.
6. Lanes are matched by shared cell functions (75%), not by equal slice
   signatures, since flat synthesis maps equal lanes to different gates. On
   the vu the scalar register file and the program store share their read
   multiplexer and come out as one register-file datapath.
7. The legalization guard adopts repair buffers only into fenced arrays. The
   tool's own regions are inclusive, and a buffer adopted into a full
   inclusive region stopped the post-tree legalization (`DPL-0017`), so
   buffers on array nets are placed outside the arrays' regions by the
   legalizer.
8. The reduced vu meets its relaxed clock, so its CI configuration
   (`flow/vu/sdp-ci.cfg`) sets `candidate_fraction 1` to make every datapath a
   candidate.
9. The vu host port can accept a request for up to three host edges after
   `core_rst_n` asserts, since the reset reaches the port through a
   synchronizer. Such a request is never executed and is answered ABORT
   (`doc/vu.rst`, Core reset seen from the host).
10. Gate-level simulation of the vu uses cell models that Yosys writes from
    the kit's Liberty. The kit's own Verilog models give wrong results in
    Verilator, whose sequential primitives update at once, and in Icarus two
    of four clock settings read unknown values that were not traced.
11. The test blocks are held to a smoke test (the bench and its directed
    reset cases), not to coverage or mutants.
12. `sdp::run` has not been run on IHP SG13G2; only the site model is tested
    there, on a stock floorplan.
