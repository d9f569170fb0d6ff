# vu-ci: reduced vu through global placement and signoff --early

The reduced configuration (`LANES=2 W=8 REGS=4 BANKS=2`, core clock 1000 ps,
host clock 1500 ps) is taken through synthesis, floorplan and global placement
by `make vu-ci` (or `flow/vu/ci.sh WORK`), and its constraints and taps are
then judged by `signoff run signoff/vu-ci.toml --early`. The core is sized at 20% so that the
two SRAMs, 42 um tall each, fit one above the other.

| figure | value |
|---|---|
| synthesized cells | 4,666 (Yosys count, buffers included) |
| placed database | `build/vu/ci/results/asap7/vu/base/3_3_place_gp.odb` |
| digest of that database | `088ccd9fc4e88fdc...4613e`, the same in two folders and with 4 and 8 threads |
| time, synthesis to global placement | 231 to 276 s on a shared machine |
| time, whole script | about 4 minutes, signoff --early included |

```
PASS  placement    2 of 2 items passed, 2 s
PASS  constrained  19 of 19 items passed, 25 s
PASS  exceptions   3 of 3 items passed, 25 s
PASS  sdc          23 of 23 items passed, 25 s
SIGNOFF PARTIAL vu-ci (not signed off): 4 passed; not applicable: lock; ...
vu-ci: passed in 254 s
```

## Planted constraint faults

Two faults were planted by hand in the working tree and removed again. Neither
was committed.

The host clock was created on a port `host_clock`, which does not exist, in
`flow/vu/hostclk.sdc`. The flow does not read that file, so the database was
built as before, and signoff stopped on the mode:

```
ERROR sdc          0 of 1 items passed, 12 s
        error run: openroad exited with 1: Error: flow/vu/ports.sdc:12: host_clk is a virtual clock and reaches no register
SIGNOFF FAIL vu-ci (not signed off): 1 passed; failed: sdc, constrained, exceptions; ...
vu-ci: signoff --early did not pass (..., exit 1)
```

The same fault in `flow/vu/func.sdc` stops the flow at `1_synth` with the same
message, before signoff runs, and `vu-ci` also exits 1.

## Found on the way

In the hostclk mode the core registers first shared `host_clk` with the host
registers. Their mean clock arrival then moved the host port budgets, and a
routed trial of this configuration failed sign-off's port skew (134 ps against
75) and hold on the crossings, which the flow does not repair in this mode. The
core clock of that mode is now a generated clock at the clock mux output
(`core_host_clk`), and its crossings keep the bound of the main mode.

Not checked here: anything after global placement. Detailed routing of this
configuration took 14 minutes in a trial run, so CI stops at global routing
(`flow/vu/ci_sdp.sh`).
