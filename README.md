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
| `tb/vu/run.sh build/ci-bench reduced` | the reduced vu passes its self-checking bench, with each reset alone in mid-traffic |
| `flow/vu/ci.sh` | the reduced vu (4,666 cells) through synthesis and global placement, and its constraints by `signoff run --early` |
| `flow/vu/ci_sdp.sh` | sdp on that start, then the stock flow with the legalization guard through detailed placement, clock tree and global routing: legal placement, every array cell on its site, no overflow |
| `faults/run.sh` | each planted fault of `faults/faults.tsv` is caught by its check |
| `make test` | the 72 CTest tests |

A clean CI run on this machine, from a fresh clone with an empty HOME, took 16 minutes (936 s at commit `b963428`).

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

Figures come from the commits and runs named in `runs/`. The tool's routed
run was made at `4befc65` and reproduced, digest for digest, at `60cb73c`.
The 72 tests passed at `a4076ff` and in CI at `b963428`.

| part | state |
|---|---|
| specification (`doc/spec.rst`) and review table (`doc/design_review.rst`) | written; every review finding names its test or run |
| engine: site model, extraction (with the stage split), array placement (with the wire guard), ranking, plan | built, tested on small cases, run on the full vu |
| front end: snapshot, scratch repair, trials, outputs, replay, guard, integrity | built, tested on small cases, run on the full vu, and on two small IHP SG13G2 cases |
| tests | 72 CTest tests, all passing at `a4076ff` and in CI at `b963428` |
| planted faults | four (engine twice, front end, constraints), all caught |
| vu test block, bench and block specification | built; 49,995 cells after the flow's synthesis at full size |
| reduced vu in CI | through sdp, legalization with the guard, tree and global routing, with every array cell on its site and no overflow |
| full vu start | frozen at a 1150 ps core clock, sha256 `26c7569f...bdb0a`, slow-corner WNS -161 ps and TNS -13.3 ns at placement |
| full vu baseline and noise | four repair configurations routed and judged (`runs/vu-baseline.md`). The default one is the baseline: func slow-corner WNS -113.76 ps, TNS -4,284.2 ps, no DRC violation. The rerun reproduces every digest, and sdp with nothing selected, through the flow with the guard, reproduces every routed digest (`runs/sdp-vu-routed.md`) |
| sdp on the full vu | three attempts (`runs/sdp-vu-1.md` to `runs/sdp-vu-3.md`). The third keeps one 66-cell operand-stage array, 28.6 ps better in placement TNS. Routed and judged: WNS -119.6 ps, TNS -4,296.1 ps, array integrity 1.0 after placement, global routing and routing (`runs/sdp-vu-routed.md`) |
| first-release bars on the full vu | setup TNS and WNS missed; legal placement, no new DRC, equivalence, overflow, hold, slew and capacitance counts and area met (`runs/sdp-vu-routed.md`) |
| second release (IHP load-store unit, netlist drop) | not built |

## Known issues

This list holds every missed target, failing test, weakness found and part
not yet built.

1. The first release's TNS bar is not met, after three attempts on the full
   vu. Whole lanes anchored to their SRAM pins (`runs/sdp-vu-1.md`) and
   content-sized whole lanes (`runs/sdp-vu-2.md`) left every trial undone,
   the best at -291 ps of placement WNS against -161 ps at the start. Lanes
   split at their registers with the wire guard (`runs/sdp-vu-3.md`) kept one
   operand-stage array, 28.6 ps better in placement TNS. Routed, the
   tool's run ended 11.9 ps worse in TNS and 5.8 ps worse in WNS than the
   baseline (`runs/sdp-vu-routed.md`), so both setup bars are missed. The product
   stages hold 96% of the baseline's routed TNS, and every product or
   accumulator stage array has 1.2 to 3.2 times the weighted wire of global
   placement, because each lane is spread over the middle band and up to
   three channels between SRAMs while an array must lie in one band.
2. Every stock configuration, the baseline included, fails sign-off's clock
   slew check at the typical corner (64.4 to 64.6 ps on the stock BUFx12
   leaves, against 60 ps; `runs/vu-clock.md`). The drive configuration
   (`flow/vu/repair/drive.mk`) repaired no net and equals the default run, so
   three of the four configurations differ (`runs/vu-baseline.md`).
3. The legalization guard adopts repair buffers only into fenced arrays. The
   tool's own regions are inclusive, and a buffer adopted into a full
   inclusive region stopped the post-tree legalization (`DPL-0017`), so
   buffers on array nets are placed by the legalizer wherever it finds room.
4. Lanes are matched by shared cell functions (75%), not by equal slice
   signatures, since flat synthesis maps equal lanes to different gates. That
   share, the enable search, the word keys and the arithmetic words were
   chosen on the vu and the first small cases. They were then run on cases
   they were not chosen on (three and six lanes, the area script at other
   widths, IHP SG13G2), where the lanes, enables and entry words came out as
   the RTL has them and the arithmetic word of a 6 by 6 product lost bit 0,
   which the engine now finds. The scalar register file and the program store
   of the vu share a write word and a read multiplexer and form one
   register-file datapath, which the specification now states as intended.
   A sum beside a carry-in port lost bit 0, and an operand decoded for an
   8-bit and a 6-bit adder merged both adders into one datapath. Both now
   come out as the RTL has them and have tests. Under that rule a register
   word read by a lane operand and by a wider register of the same signature
   bounds both, and only macros and register files keep such widths apart.
   A case that has not been tried may still show similar misses.
5. Trials on the full vu took 17.2 to 31.4 s in the third attempt and
   30.3 s in the first, against the aim of 30 s. The longest came with two
   full-size flow runs on the same machine. Parasitics of the
   whole design are estimated again for every trial, since no incremental
   estimate kept the timer consistent.
6. Every trial's arrays are planned before any trial is timed, so an undone
   trial still holds its sites. Without the wire guard the three multiplier
   arrays of the first trial took the middle band, and the accumulator stages
   found no room (`runs/sdp-vu-3.md`).
7. The wire guard refuses every lane whose cells sit denser at global
   placement than the array would hold them (density between 0.4 and 0.9),
   even at an origin right on its cells. An SRAM read lane whose other ports
   lie far from the SRAM is planned as a free array under the guard, and an
   anchored array can sit up to `search_sites` from its pins.
8. A free array is sized at the local density, so in a sparse core it takes
   much more room than its cells. In the IHP case `lanes4_ihp` (55% of the
   core used), two of four lanes are left `no_fit`.
9. The cluster and density tests (`array_*_mult16`) depend on global
   placement of the mult16 case making the engine choose a cluster; if it
   chose a bit grid they would fail as not exercised.
10. The reduced vu meets its relaxed clock, so its CI configuration
    (`flow/vu/sdp-ci.cfg`) sets `candidate_fraction 1` to make every datapath
    a candidate.
11. The vu host port can still accept a request at the first rising host edge
    after `core_rst_n` asserts while `host_clk` is low. That request is never
    executed and is answered ABORT. A core reset asserted while `host_clk` is
    high drops `host_req_ready` through an asynchronous clear that the clock
    constraints do not time, so the host must take `host_req_ready` with an
    input path of at most half a host cycle less that path (439 ps of 750 ps in
    the placed reduced configuration), below the 40% output budget that the
    constraints assume (`doc/vu.rst`, Core reset seen from the host).
12. Gate-level simulation of the vu uses cell models that Yosys writes from
    the kit's Liberty (`tb/vu/gate.sh`), and it is not in CI. The kit's own
    Verilog models give wrong results in Verilator, whose sequential primitives
    update at once, and in Icarus two of four clock settings read unknown values
    that were not traced.
13. The test blocks are held to a smoke test (the bench and its directed reset
    cases), not to coverage or mutants.
14. `sdp::run` has run on IHP SG13G2 only on two small cases (`run_checks_*_ihp`).
    The second release (the IHP SG13G2 load-store unit and the netlist drop)
    is not built.
