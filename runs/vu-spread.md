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
| control of the compaction probe (`vu-compact-probe.md`), legalized once | -97.67 | -2,798.9 | 67 | not read | 9.3 | not read | 6,058.2 | 195,961 | 0 | setup/func/SS |
| one site east, legalized once | -100.04 | -2,959.0 | 79 | -3,109.8 | 10.5 | 35.3 | 6,061.6 | 195,832 | 0 | setup/func/SS |
| one site west, legalized once | -104.78 | -2,862.2 | 69 | -2,930.6 | 10.5 | 29.3 | 6,061.2 | 196,548 | 0 | setup/func/SS |

The last two rows (`make vu-spread-legal-east`, `vu-spread-legal-west`)
also legalize the shifted start once with `detailed_placement`,
`improve_placement` and `optimize_mirroring` before the flow, as the
compaction probe's control did (placement TNS -8,839.2 and -8,808.7 ps
once legal). The TNS after the post-tree repair is the final `EnTNS` of the flow's
`repair_timing` in `4_1_cts.log`. Every run passes every other check of
sign-off (equivalence, placement, routing, DRC, hold, slew, capacitance,
overflow 0).

```
fail setup/func/SS: -0.12766 ns ... 70 of 3108 endpoints miss, by 3.167 ns in all   (east)
fail setup/func/SS: -0.11249 ns ... 71 of 3108 endpoints miss, by 2.970 ns in all   (west)
fail setup/func/SS: -0.12064 ns ... 64 of 3108 endpoints miss, by 3.080 ns in all   (north)
fail setup/func/SS: -0.10004 ns ... 79 of 3108 endpoints miss, by 2.959 ns in all   (east, legalized once)
fail setup/func/SS: -0.10477 ns ... 69 of 3108 endpoints miss, by 2.862 ns in all   (west, legalized once)
```

## Spread

Over the baseline and the three shifted runs, which take the same steps,
routed TNS spans -3,167.4 to -2,969.6 ps (197.8 ps; mean -3,093.6 ps,
sample standard deviation 91.4 ps) and WNS -127.66 to -112.49 ps (15.2 ps).
The TNS bar asks for -2,104.8 ps, 988.8 ps, about eleven standard
deviations, beyond these four runs' mean, so a method that meets it cannot
do so by scatter; and a gain under about 200 ps in one routed run says
nothing.

The three runs legalized once before the flow (the control and the two
shifts) route at TNS -2,798.9 to -2,959.0 ps (mean -2,873.4 ps, standard
deviation 80.6 ps) and WNS -97.67 to -104.78 ps: their TNS mean is 220.2 ps
better than the four others', about 3.4 standard errors of the difference,
and each of their WNS is better than each of the four others' (means
-100.83 against -118.57 ps). So legalizing the start once before the
flow's own resizing and detailed placement is a small effect of its own,
not scatter, on this block: about 7% of the TNS and 18 ps of WNS. Its best
run is still 694.1 ps short of the TNS bar. Why it helps was not traced; the
flow's `3_4_place_resized` step then resizes on legal positions, and
detailed placement runs a second time.

The clock paths of the five shifted runs (`make vu-clock-paths`,
`vu-clock-paths.md`) look like the baseline's: 36 to 41 of the failing
endpoints share only the root of the clock tree, with a mean skew of -27.9
to -33.5 ps, and the skew bounds are 1,445.0, 1,431.2 and 1,399.6 ps
without the early legalization and 1,486.9 and 1,313.6 ps with it.

![one site east](vu-spread-east.png)
![one site west](vu-spread-west.png)
![one row north](vu-spread-north.png)
![one site east, legalized once](vu-spread-legal-east.png)
![one site west, legalized once](vu-spread-legal-west.png)

The pictures are the flow's own final placement pictures, scaled down.
