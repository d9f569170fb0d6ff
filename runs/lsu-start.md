# lsu: the frozen start of the first netlist

The start is the first netlist (LANES 4, LANE_BITS 32, ENTRIES 16,
FWD_STAGE 1) synthesized, floorplanned and globally placed by `make
lsu-start` at the clock of the measurement record, 9.3 ns
(`flow/lsu/first/measure.mk`, set in `runs/lsu-clock.md`). It was built on
this machine with four threads from inputs whose content is that of
`174eba6`. `make lsu-start`
at `e2b8812` and later finds every stage up to date, since the digests of
the stages' inputs are unchanged.

| item | value |
|---|---|
| database | `build/lsu-first/start/results/ihp-sg13g2/lsu/base/3_3_place_gp.odb` |
| sha256 of the file | `6b154c4b9ed78f005d57cb77d1bb0ac6acc8f58f2a401eb388ac4e14ceaca92e` |
| design digest (`sdp::digest`) | `18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d` |
| cells after synthesis, buffers removed | 32,056 with the four SRAMs |
| cells at global placement | 41,453, of which 3,497 tie cells |
| standard-cell area | 477,446.7 um2, 57.3% of the core |
| die | 1,651.2 x 956.34 um |

The figures are the flow's estimate on placement parasitics with ideal
clocks (`flow.sh figures`, `figures.txt` of the start).

| corner | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| slow | -145.5 ps | -145.5 ps | -726.2 ps | -157,646.6 ps |
| fast | +3,084.6 ps | 0 | -304.2 ps | -64,596.8 ps |

Only one endpoint fails setup at the start, the output `req_ready`. The
store buffer's forwarding register (`g_lookup_grant.b_forward_data`), where
146 of the 161 endpoints of the routed default run fail, has between 300 and
1,000 ps of slack here. Its paths lose a median of 882 ps from the start to
sign-off, through the clock tree, the repair buffers and extraction. That
figure comes from the endpoint slacks of the start (placement parasitics,
slow corner) against those of the routed default run (sign-off's slow
extraction, propagated clocks), read by one OpenSTA session each.

| start slack below | endpoints | of which fail after routing |
|---|---|---|
| 300 ps | 39 | 16 |
| 465 ps (5% of the period) | 65 | 28 |
| 800 ps | 232 | 113 |
| 1,000 ps | 372 | 144 |
| 1,500 ps | 901 | 158 |

## Drop start

The drop's start (LANES 4, LANE_BITS 64, ENTRIES 16, FWD_STAGE 2) was built
by `make lsu-start NETLIST=drop` from the files of this commit's parent at
the first netlist's clock, on the same die, macro placement, pin edges and
constraint files. Its record is `runs/lsu-drop.md`.
