# vu: the flow's scatter on the second start, with no array kept

The tool keeps no array on the second start, so its result is the start and
the scatter runs of the specification (the kept arrays shifted as a whole)
cannot be made. `make vu-spread` makes their nearest equivalent: the cells
of the tool's candidate datapaths in the plan of the `vu-tool-sdp` run (the
eight product lanes, datapaths 14 to 21, and the eight accumulator lanes, 24
to 31: 35,679 of the 44,251 cells that the plan names) moved as a whole on
the frozen start by one site east, one site west or one row north
(`flow/vu/compact_probe.tcl` with `PROBE_FACTOR=1`, `PROBE_SHIFT` and
`PROBE_LEGALIZE=0`), then the baseline's downstream flow with its own
legalization (`flow/vu/flow.sh down`, default configuration, no guard,
`NUM_CORES=3`) and the judge. Tool, flow and judge of commit `38b8f26`,
with the probe's shift added in the commit of this record; start
`66601c69...438c`.

The edit leaves the wire as it was: func slow-corner TNS with placement
parasitics before legalization reads -8,599.7 (east), -8,603.2 (west) and
-8,604.7 ps (north) against -8,599.9 ps on the start.

| run | func slow WNS, ps | func slow TNS, ps | failing endpoints | TNS after the post-tree repair, ps | hold WNS, ps | clock slew, ps | cell area, um2 | wire, um | DRC | failed checks |
|---|---|---|---|---|---|---|---|---|---|---|
| baseline, default (`vu-baseline-2.md`) | -113.48 | -3,157.2 | 74 | -3,360.4 | 9.6 | 32.1 | 6,068.2 | 196,043 | 0 | setup/func/SS |
| one site east | -127.66 | -3,167.4 | 70 | -3,162.8 | 9.9 | 29.1 | 6,060.1 | 195,404 | 0 | setup/func/SS |
| one site west | -112.49 | -2,969.6 | 71 | -2,912.3 | 10.1 | 34.1 | 6,058.9 | 195,480 | 0 | setup/func/SS |
| one row north | -120.64 | -3,080.3 | 64 | -3,127.3 | 9.3 | 34.5 | 6,060.3 | 197,279 | 0 | setup/func/SS |
| control of the compaction probe (`vu-compact-probe.md`) | -97.67 | -2,798.9 | 67 | not read | 9.3 | not read | 6,058.2 | 195,961 | 0 | setup/func/SS |

The TNS after the post-tree repair is the final `EnTNS` of the flow's
`repair_timing` in `4_1_cts.log`. Every run passes every other check of
sign-off (equivalence, placement, routing, DRC, hold, slew, capacitance,
overflow 0).

```
fail setup/func/SS: -0.12766 ns ... 70 of 3108 endpoints miss, by 3.167 ns in all   (east)
fail setup/func/SS: -0.11249 ns ... 71 of 3108 endpoints miss, by 2.970 ns in all   (west)
fail setup/func/SS: -0.12064 ns ... 64 of 3108 endpoints miss, by 3.080 ns in all   (north)
```

## Spread

Over the baseline and the three shifted runs, which take the same steps,
routed TNS spans -3,167.4 to -2,969.6 ps (197.8 ps; mean -3,093.6 ps,
sample standard deviation 91.4 ps) and WNS -127.66 to -112.49 ps (15.2 ps).
With the compaction probe's control, which also legalized the start once
before the flow, TNS spans 368.5 ps and WNS 30.0 ps. The TNS bar asks for
-2,104.8 ps, 694.1 ps beyond the best of these five runs and 988.8 ps,
about eleven standard deviations, beyond the four runs' mean, so a method
that meets it cannot do so by scatter; and a gain under about 200 ps in one
routed run says nothing.

The clock paths of the three runs (`make vu-clock-paths`,
`vu-clock-paths.md`) look like the baseline's: 36 to 41 of the failing
endpoints share only the root of the clock tree, with a mean skew of -30.8
to -33.5 ps, and the skew bounds are 1,445.0, 1,431.2 and 1,399.6 ps.

![one site east](vu-spread-east.png)
![one site west](vu-spread-west.png)
![one row north](vu-spread-north.png)

The pictures are the flow's own final placement pictures, scaled down.
