# vu: the tool with hand-off legalization, and the legalized control again

The machine was replaced, so the second start was built again from committed
files (`make vu-start`). It came out with the recorded digest
`66601c69...438c`.

The tool of commit `3052837` (tiers, hold charged by its change at both
corners, hand-off legalization) ran on that start twice with `NUM_CORES=3`:

| run | configuration | trials kept | written database |
|---|---|---|---|
| `sdp-r2` | `flow/vu/sdp.cfg` | 0 of 2 (a1 undone at -77.353 ps of TNS, a2 at -22.150 ps) | `66601c69...438c`, the start |
| `sdp-legal` | `flow/vu/sdp-legal.cfg` (`handoff_legalize 1`) | 0 of 2, the same trials | `7b91e3d2...17e9` |

The report of `sdp-legal` reads:

```
sdp: hand-off legalization, 49374 cells moved and 0 mirrored in place, total 21222.681 um, largest 70.750 um
sdp: 0 of 2 trials kept, 48436 datapath cells left to the placer
```

`flow/common/legalize_start.tcl` on the start, which makes the legalized
control, wrote the same file (`7b91e3d2...17e9`, the same 49,374 moves), and
so did the compaction probe's control (`make vu-probe-1.0`, run from commit
`1801007`). That control was routed and judged again on this machine and
gave the recorded figures exactly: func slow-corner TNS -2,798.86 ps, WNS
-97.67 ps, 0 DRC, hold and every other check passing. Since the database
handed to the flow is the same file, the tool's run with the setting on
routes to the same result without being routed again.

## Samples of both settings

With no array kept on this start, the tool's result with the setting on is
the legalized start, and with it off it is the start. The routed samples are
those of `vu-spread.md`:

| setting | runs | func slow TNS, ps | mean TNS, ps | mean WNS, ps |
|---|---|---|---|---|
| off | baseline, one site east, west, one row north | -3,157.2, -3,167.4, -2,969.6, -3,080.3 | -3,093.6 | -118.57 |
| on | control, one site east, one site west, each legalized once | -2,798.9, -2,959.0, -2,862.2 | -2,873.4 | -100.83 |

On vu the setting gains 220.2 ps of TNS on average, about 3.4 standard errors
of the scatter. The default stays off until the lsu's samples of both
settings are routed, since the decision is taken on both blocks.

## Verdict under the better reference

The compare step now judges the setup bars against the better of the
baseline and the legalized control. On vu that is the control, so the TNS
bar becomes -1,865.9 ps (two thirds of -2,798.9 ps) and the WNS bar -97.67
ps. The tool's routed result on vu is still the baseline (-3,157.2 ps,
-113.48 ps), so both bars stay missed. The arrays' gain is zero, since none is
kept, and the legalization's gain is 358.3 ps of TNS and 15.81 ps of WNS
(control against baseline).

The baseline's default run was routed and judged again on this machine
(`make vu-down RUN=default CONFIG=default` from commit `1801007`, three
threads) and gave the recorded -3,157.2 ps and -113.48 ps. Since the tool's
run writes the start unchanged and the flow is deterministic, the baseline's
figures stand for the tool's run in the compare step of commit `3052837`
(`flow/judge/compare.tcl -control`, control `compact-1.0`):

```
bar                                            baseline      candidate                  limit  verdict
setup TNS func, ps                              -3157.2        -3157.2   >= -1865.9 (control)  MISS
setup WNS func, ps                               -113.5         -113.5     >= -97.7 (control)  MISS
setup TNS hostclk, ps                               0.0            0.0  baseline not negative  n/a
setup WNS hostclk, ps                               0.0            0.0                 >= 0.0  pass
cell area, um2                                   6068.2         6068.2  within 1%, now +0.00%  pass
gain, ps                                   legalization         arrays          total
setup TNS func                                    358.3         -358.3            0.0
setup WNS func                                     15.8          -15.8            0.0
setup TNS hostclk                                   0.0            0.0            0.0
setup WNS hostclk                                   0.0            0.0            0.0
baseline default, candidate default, noise from default, control compact-1.0
2 bars missed
```

The arrays' column is the candidate against the control, so a run that
neither keeps an array nor legalizes shows the control's gain there with
its sign turned.
