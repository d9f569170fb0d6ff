# vu: baseline and noise on the second start

Three repair configurations of the stock downstream flow were run from the
frozen second start at 1250 ps (`66601c69...438c`, `vu-start-2.md`), each
with `NUM_CORES=2`, routed and judged by `make vu-judge` (`build/vu3/runs`).
They differ only in the settings of `flow/vu/repair/`. All share the clock
tree settings of `flow/vu/config.mk`, with the SRAM clock pins on leaf buffers
of their own.

| configuration | settings | func slow WNS, ps | func slow TNS, ps | failing endpoints | cell area, um2 | wire, um |
|---|---|---|---|---|---|---|
| default | stock | -113.48 | -3,157.2 | 74 | 6,068.2 | 196,043 |
| margin | `SETUP_SLACK_MARGIN = 30` | -109.61 | -3,364.3 | 76 | 6,081.1 | 196,179 |
| rebuffer | `SETUP_MOVE_SEQUENCE = unbuffer,buffer,sizeup,swap,clone,split` | -124.02 | -4,647.2 | - | 6,068.1 | 195,010 |

Every run has no DRC violation, equivalence proved by sign-off, and passes
the placement, routing, corners, parasitics, clocks, electrical, SDC,
constrained and exceptions checks; each fails only setup in func at the slow
corner. The clock slew check, failed by every run of the first start at
64.4 ps, now passes: 32.1 ps (default), 32.3 ps (margin), 30.7 ps (rebuffer)
against 60 ps. The failing endpoint count of rebuffer was not read.

The baseline is the default configuration, the best by slow-corner TNS. The
margin configuration has a WNS 3.87 ps better, so the WNS bar is read against
both. The TNS bar is a func slow-corner TNS of -2,104.8 ps or better (two
thirds of -3,157.2 ps). The worst path is a lane 0 product bit:

```
fail setup/func/SS: -0.11348 ns (at least 0), g_lane[0].u_lane.b[6]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 74 of 3108 endpoints miss, by 3.157 ns in all
```

The fourth configuration of `make vu-all`, treeonly, was not run on this
start.

## Noise

The unedited rerun of the default configuration (`build/vu3/runs/rerun`)
reproduced every digest of the default run except `5_1_grt.odb`, which also
differed between runs of the first start with the same cells: from
`5_2_route.odb` on, through `6_final.odb`, every digest is equal, so the
routed noise of a rerun is zero.

```
$ diff build/vu3/runs/default/digests.sha256 build/vu3/runs/rerun/digests.sha256
7c7
< d0a80ec0...4698  5_1_grt.odb
---
> cc0abe9b...dcded  5_1_grt.odb
```

sdp with nothing selected (`flow/vu/sdp-none.cfg`, `build/vu3/runs/sdp-none`)
left the start as it was and went through the same flow with the guard; its
digests equal the default run's from `5_2_route.odb` on, and its final report
reads the same WNS and TNS (-113.5 ps, -3,157.2 ps, `6_corners.rpt`).

## Memory

Seven full-size runs side by side at two or three cores each did not fit in
48 GB: detailed routing takes up to 10.7 GB a run, and three runs were killed
by the kernel and then routed again. `make vu-all` runs two configurations at
a time.

![default](vu-default-1250.png)

The picture is the flow's own final placement picture of the default run,
scaled down.
