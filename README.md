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

This section is rewritten at each landing.

## Known issues

This list holds every missed target, failing test and part not yet built.
