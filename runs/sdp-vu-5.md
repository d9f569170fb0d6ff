# sdp on the second vu start: the packed shape

Second method on the frozen second start (`vu-start-2.md`). The first, tracks
and strips derived from global placement (`sdp-vu-4.md`), stretched every
product lane along its bit axis to 2.41 to 3.24 times its global-placement
weighted wire. The packed shape (`doc/spec.rst`, Derived arrays) keeps the
lane's plane instead. Each free lane is made legal near its global-placement
centres, pulled towards the lane's middle by a factor of 1, 0.9, 0.8 or 0.7,
and the factor with the least weighted wire is kept. Every run below used the
tool of commit dd182cd on the start of the release build
(`66601c69...438c`), with `NUM_CORES=3`, through `flow/vu/flow.sh sdp`.

## With the padding reserve

`flow/vu/sdp-packed-reserve.cfg` is `flow/vu/sdp.cfg` with `packed_shape 1`
(padding 0.20 of each cell's width, at least one site, and `wire_share`
0.10). The packed shape is shorter than every track and strip layout, but
only two accumulator lanes come within the share:

| stage | lanes | tracks or strips (`sdp-vu-4.md`) | packed, padding 0.20 | packed, no padding |
|---|---|---|---|---|
| product | 8 | 2.41 to 3.24 | 1.17 to 1.32 | 1.08 to 1.13 |
| accumulator | 8 | 1.55 to 2.13 | 1.08 to 1.12 | 1.04 to 1.06 |

```
trial 1 arrays a1,a2: undone, tns -122.797, 13.7 s (plan 2.2 s, 2109 cells moved, 2502 nets estimated again), reserve 920 hold buffers, 0 endpoints with negative hold
trial 2 arrays a3: undone, tns -77.353, 9.6 s (plan 0.1 s, 356 cells moved, 508 nets estimated again), reserve 74 hold buffers, 0 endpoints with negative hold
trial 3 arrays a4: undone, tns -22.150, 2.9 s (plan 0.1 s, 257 cells moved, 362 nets estimated again), reserve 66 hold buffers, 0 endpoints with negative hold
```

Nothing was kept, and the tool took 114.3 s. The last column of the table is
from the runs without padding below.

Pulling a lane in never helped the product lanes. The snapshot of this run was
planned again by a scratch build of the engine with the padding switched off,
which printed each factor's figure. The product lanes came out at 1.08 to
1.14 times the global wire with the factor 1, 1.12 to 1.25 with 0.9, 1.34 to
1.64 with 0.8 and 1.73 to 2.04 with 0.7. The accumulator lanes were shortest
at 0.9 or 1 (1.05 to 1.10). Global placement (`PLACE_DENSITY` 0.70) already
packs each product lane to its density limit, so a smaller box only pushes
cells further from their nets.

## Without the reserve, judged by timing

`flow/vu/sdp-packed.cfg` sets `padding_fraction 0` and `wire_share 0.25`, so
that every product and accumulator lane is tried and the trial's timing
decides. With its `confirm tree`, one trial was kept at placement and the
confirmation's second scratch clock tree in the process crashed OpenROAD
(signal 11 in `cts::TritonCTS::addBuilder`, from `initClockTreeForMacrosAndRegs`),
so that run wrote no result. `flow/vu/sdp-packed-route.cfg` is the same
configuration with `confirm route`. The tool took 310.6 s and kept nothing:

```
trial 1 arrays a1,a2,a3,a4,a5,a6,a7,a8: undone, tns -7569.771, 31.1 s (over the trial budget) (plan 14.1 s, 32522 cells moved, 33630 nets estimated again), reserve 0 hold buffers, 0 endpoints with negative hold
trial 2 arrays a9,a10,a11,a12,a13,a14,a15: undone, wns -0.110, 13.6 s (plan 2.0 s, 6572 cells moved, 7078 nets estimated again), reserve 0 hold buffers, 0 endpoints with negative hold
trial 3 arrays a16: kept, 11.1 s (plan 0.2 s, 908 cells moved, 985 nets estimated again), reserve 0 hold buffers, 0 endpoints with negative hold
trial 3 arrays a16: dropped at the confirmation, tns -16.493
```

| trial | arrays | func slow WNS, ps | func slow TNS, ps | outcome |
|---|---|---|---|---|
| start | - | -137.3 | -8,599.9 | - |
| 1, product lanes | 8 packed | -341.7 | -16,169.7 | undone, TNS |
| 2, accumulator lanes 0 to 6 | 7 packed | -137.4 | -8,539.6 | undone, WNS 0.110 ps worse |
| 3, accumulator lane 7 | 1 packed | -137.3 | -8,593.5 | kept, then dropped by the confirmation (-16.5 ps on the scratch route) |
| 4 and 5, SRAM read lanes | 3 and 3 on tracks | -137.3 | -9,133.5 and -8,884.6 | undone, TNS |

The trial compares legal array cells with the rest of the design at global
placement, so a reference was read to see whether that comparison alone sinks
an array. The default run's detailed placement of the whole design
(`3_5_place_dp.odb` of the release build) times at -138.5 ps and -8,655.1 ps
with the same placement parasitics (`flow/vu/start_figures.tcl`), only 55.2
ps of TNS below the start. Legalization alone is therefore no reason for the
7,569.8 ps that the product lanes lost. The loss is in the packed layout,
which places the most critical cells first and moves the rest further than
the stock legalizer does, and in the product lanes' hostclk paths, which
turned negative (-361.8 ps of TNS).

The accumulator trial gained 60.3 ps of TNS at placement, 0.7% of the start's
TNS, and was undone because its WNS was 0.110 ps worse. Even kept, it is far
short of a third of the TNS, and the one accumulator array kept at placement
lost 16.5 ps once routed on the scratch global route.

![product lanes](sdp-vu-5-products.png)

![accumulator lanes](sdp-vu-5-acc.png)

The pictures are drawn by `flow/vu/plan_picture.py` from the last run's
snapshot and plan, with trial 1 and trial 2 (cells in colour, part boxes in
red). The product lanes spread over the middle band and the channels between
SRAMs, and each packed array keeps that spread.

## Not run

Nothing was kept, so the result database is the start and a routed run from
it would reproduce the nothing-selected run. None of these runs was routed.
The scatter runs need a kept array and were not run.
