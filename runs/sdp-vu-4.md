# sdp on the second vu start: derived arrays

First attempt on the second start (`vu-start-2.md`), and the first with
arrays derived from global placement (`doc/spec.rst`, Derived arrays). The
tool ran at commit e54fe0f with `flow/vu/sdp.cfg`: stage split, derived
arrays with the default `wire_share` of 0.10 and `track_margin` of 4, and the
confirmation on a scratch clock tree and global route. `make vu-sdp RUN=sdp
CONFIG=default NUM_CORES=3` then took its result through the baseline's
downstream flow with the legalization guard.

## Plan

The engine planned 24 critical lanes. Every product lane and every
accumulator lane came out longer in weighted wire than at global placement
and was left as `wire_longer`:

| stage | lanes | derived over global weighted wire |
|---|---|---|
| product (44 bits, about 4,000 cells) | 8 | 2.607 to 3.767 |
| accumulator (52 bits, about 970 cells) | 7 | 1.538 to 2.327 |
| SRAM read operand (32 bits, about 315 cells) | 8 | 1.009 to 1.543 |

```
wire (weighted, um)
datapath      derived       global   ratio
14          72339.971    27384.221   2.642
17          56179.553      14911.7   3.767
26           7381.274     4570.463   1.615
6            5234.928     5186.836   1.009
```

Three operand lanes (datapaths 0, 4 and 6) were within the share and formed
one trial of three arrays. Two of them fold across a cut between bands:

```
part a2 0 6 71226 77490 74952 77760 0 0
part a2 1 10 65232 80460 72684 93960 1 31
part a3 0 6 103572 75600 115884 77760 0 7
part a3 1 12 105408 83970 113724 93960 8 31
```

The trial moved 928 cells, 730 of them displaced, and took 7.4 s, of which
the engine's plan took 0.1 s. It made func slow-corner TNS 263.3 ps worse
(-28,287.7 to -28,551.0 ps) and was undone, so no array was kept, no
confirmation ran, and the result database is the start itself (the same
SHA-256 digest, `f94169c0...9b4d`). The whole tool took 165.7 s.

```
trial 1 arrays a1,a2,a3: undone, tns -263.330, 7.4 s (plan 0.1 s, 928 cells moved, 1228 nets estimated again), reserve 198 hold buffers, 0 endpoints with negative hold
cells left to the placer
  trial_worsened  198
  irregular       86
  shared_cell     5582
  not_critical    7874
  wire_longer     35998
```

![plan](sdp-vu-4.png)

The picture is drawn by `flow/vu/plan_picture.py` from the run's snapshot and
plan, with the undone trial's arrays (cells in colour, part boxes in red).

## Cause

A derived slice takes at least one whole track. Global placement packs a
product lane of about 91 cells a bit into a compact block with several bits
to a row, so gathering each bit into one or two rows stretches the lane along
its bit axis and moves each cell about 7 um on average (2.9 um in x, 4.0 um
in y, measured on the first start's snapshot with `wire_share 100`). The same
stretch left a 16-bit ripple adder on IHP SG13G2 at 1.73 times its wire.

## On the frozen start at 1250 ps

`make vu-sdp RUN=sdp CONFIG=default NUM_CORES=2` on the frozen second start
(`build/vu3/runs/sdp`, tool at commit 07fa00d) kept nothing:

```
sdp: 0 of 2 trials kept, 48436 datapath cells left to the placer
trial 1 arrays a1: undone, tns -77.353, 2.2 s (plan 0.0 s, 356 cells moved, 508 nets estimated again), reserve 74 hold buffers, 0 endpoints with negative hold
trial 2 arrays a2: undone, tns -22.150, 2.3 s (plan 0.0 s, 257 cells moved, 362 nets estimated again), reserve 66 hold buffers, 0 endpoints with negative hold
```

The two trials were SRAM read lanes (datapaths 7 and 6, 98 and 66 cells,
each one part in one band). The eight multiplier lanes came out at 2.41 to
3.24 times their global-placement weighted wire and the accumulators at 1.55
to 2.13 times, all `wire_longer`; the SRAM read lanes at 1.07 to 1.50. The
whole tool took 84.4 s. Its result is the start, and the routed run from it
with the guard has the default run's digests from `5_2_route.odb` on: func
slow-corner WNS -113.5 ps and TNS -3,157.2 ps (`6_corners.rpt`), so both setup
bars are missed (TNS needs -2,104.8 ps or better, `vu-baseline-2.md`).
Integrity and the scatter runs need a kept array and were not run.
