# vu: clock paths of the failing endpoints on the second start

`make vu-clock-paths RUN=name` (`flow/vu/clock_paths.tcl`) reads a judged
run in the judge's session for func at the slow corner (sign-off netlist
and parasitics, propagated clocks, the constraints' 5% derates) and gives,
for the worst path of every failing endpoint, the launch and capture clock
arrivals, the clock reconvergence pessimism removal, the skew that the path
sees (capture arrival less launch arrival plus the removal) and the deepest
clock pin that both clock paths share. Depth counts the cells from the clock
port: 2 is the root buffer `clkbuf_0` behind the clock mux, 3 a second-level
buffer, 4 a third-level one, 5 a buffer above the leaves. The skew bound is
the sum over endpoints of the lesser of the negative slack and the skew
loss, the most that equal launch and capture arrivals could give back.

Runs of the release build (`release-1.0.md`), tool and flow of `65c454e`:

```
default: func slow corner: TNS -3157.2 ps, 74 failing endpoints
shared clock pin      endpoints   TNS, ps   mean skew, ps   skew bound, ps
depth 2                      42   -2095.7           -35.0           1116.4
depth 3                      10    -457.6           -27.1            227.5
depth 4                      21    -600.1           -16.2            305.0
depth 5                       1      -3.8           -18.1              3.8
skew bound, sum of min(-slack, skew loss): 1652.6 ps, 52.3% of the TNS
```

| run | TNS, ps | failing endpoints | sharing only the root | their TNS, ps | their mean skew, ps | skew bound, ps |
|---|---|---|---|---|---|---|
| default (baseline) | -3,157.2 | 74 | 42 | -2,095.7 | -35.0 | 1,652.6 (52.3%) |
| margin | -3,364.3 | 76 | 46 | -2,275.6 | -33.3 | 1,678.0 (49.9%) |
| treeonly | -4,031.8 | 100 | 66 | -2,607.0 | -30.6 | 1,964.9 (48.7%) |
| rebuffer | -4,647.2 | 101 | 67 | -3,153.4 | -32.2 | 2,147.9 (46.2%) |

The worst path of the baseline, `g_lane[0].u_lane.b[6]` to
`g_lane[0].u_lane.product[42]`, is launched through `clkbuf_2_0_0`,
`clkbuf_3_0_0`, `clkbuf_5_2__f` and a leaf at 305.9 ps and captured
through `clkbuf_2_1_0`, `clkbuf_3_2_0`, `clkbuf_5_9__f` and another leaf at
247.0 ps; the removal credits only the root, 16.7 ps, so the path loses 42.2
ps of its -113.5 ps to the clock.

With `CLOCK_DERATE=0`, the same session without the global derates reads
TNS -242.5 ps over 15 endpoints (skew bound 220.0 ps), so the derates make
92% of the baseline's TNS: 5% of a data path of about 1,250 ps, and 5% on
each side of the clock tree where launch and capture do not share it.

Over all 388 product-register endpoints of the baseline, failing or not
(read in a scratch session of the same kind, not a committed script), the
worst path's mean skew is -34.1 ps where launch and capture share only the
root (244 endpoints), -20.4 ps at depth 3 (25), -19.5 ps at depth 4 (75)
and -9.7 ps at depth 5 (44). In every product lane the operand registers
(`a`, `b`) and the product registers sit in the same region of the die, 15 to
35 um apart, and the tree's top splits run between them: in lanes 2 to 7
most operand registers hang on the two upper quarters of the tree and most
product registers on the two lower ones, and in lane 0 a third of the
operand registers hang on the other lower quarter than most of its product
registers (read from the routed database's clock nets in a scratch session).

This is an explanation, not a judged figure: the skew bound says that half
of the TNS is the clock's, and that a placement which puts each lane's launch
and capture registers under one branch of the tree could give back up to
1,652.6 ps if it cost no data wire. The launch probe (`vu-launch-probe.md`)
tries that.

## Checks seen to fail

Run on bad inputs made from the release run's default, in folders outside
the repository (each exit 1):

| bad input | message |
|---|---|
| a run folder without the judge's files | `clock_paths: .../judge/timing/layout/final.odb is missing, judge the run first` |
| the judge's TNS changed to -3000.0 | `clock_paths: TNS here is -3157.208285212827 ps against -3000.0 ps from the judge` |
| the judge's TNS set to 0 and `VU_CORE_PERIOD=5000` | `clock_paths: no failing endpoint in func at the slow corner` |

A first version's pattern for the capture clock's edge line wanted leading
blanks that the report does not have; the run stopped there with
`unparsed line '1250.0000 1250.0000   clock core_clk (rise edge)'`.
