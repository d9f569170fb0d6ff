# sdp on the full vu, first run

sdp was run on the frozen vu start (`3_3_place_gp.odb`, sha256
`26c7569f...bdb0a`, core clock 1150 ps) with `flow/vu/sdp.cfg` and the
engine of commit `9dfda8a`, through `tcl/run_sdp.tcl` with four threads on a
machine shared with two stock runs. Nothing downstream was run, since no array
was kept.

Extraction found the eight lanes as one structure, each of about 5,100 cells
(operands, a 22 by 22 multiplier, the product register and the 52-bit
accumulator) anchored to its own source SRAM, and the scalar register file as
one datapath of 32 entry words. All eight lanes are candidates, with worst
slow-corner slack of -87 to -161 ps after the scratch repair. Seven lanes were
left `no_fit`. The one array that fitted, lane 0 (`g_lane[0]`, anchored to
`g_source[0]`), was placed at the bottom of the middle band 44 um above its
SRAM's first read pin, since no band beside the pins could hold it, and it was
tried alone and undone.

```
trial 1 arrays a1: undone, tns -36129.915, 30.3 s (over the trial budget), reserve 2387 hold buffers
  scene                  setup setup_after           tns     tns_after
  func_slow           -160.988    -730.353    -13322.865    -49452.780
  hostclk_slow         173.327    -380.353         0.000     -5232.831
```

| figure | value |
|---|---|
| run time | 239 s (snapshot, scratch repair and start timing take most of it) |
| trial time | 30.3 s, against the aim of 30 s |
| cells left | 31,965 `no_fit`, 8,034 `not_critical`, 4,533 `trial_worsened`, 4,461 `shared_cell`, 62 `irregular` |
| arrays kept | none |

## Cause

The trial state was rebuilt from the plan and timed in a fresh session (func
mode, slow corner, placement parasitics), and it matched the run's figures
exactly. Variants of it separate the causes.

| state | WNS ps | TNS ns |
|---|---|---|
| start | -161.0 | -13.32 |
| trial 1 as planned | -730.4 | -49.45 |
| array cells moved, nothing displaced | -730.4 | -30.07 |
| displaced cells moved, array not | -441.6 | -32.64 |
| array cells in a box sized to its contents (117 rows by 503 sites), not legalized | -438.9 | -21.72 |
| the same, with 432 of the lane's shared cells moved beside the cells they drive | -251.2 | -18.02 |

About half the loss came from the 5,989 displaced cells (median move 16 um).
Lane 4 lost 3,226 of its 4,703 cells to the displacement and was split around
the array, which took its worst path's wire from 321 to 721 um. The array
itself was a sparse strip: at two rows a bit the widest of the 52 slices set a
box of 1,293 sites, 28% full, and wire inside the array grew from 7,985 to
46,906 um, almost all of it horizontal. The lane's 612 shared cells, among
them the partial-product gates, stayed 50 um away. Eight whole-lane arrays
need about 4,270 um2 while the only band tall enough for them has 3,857 um2,
so whole lanes cannot all fit this floorplan.

## Fix that followed

The engine now orders lanes by TNS share, sizes a box to its contents where
the pins cannot be reached, costs displacement by distance and slack, and
moves a lane's own shared cells with its array. Splitting lanes at their
registers into stage datapaths is the larger change that the figures point
to. The second attempt is recorded once it has run. Until an array is kept
the tool leaves the vu as it found it, and the first release's TNS bar is not
met.

![trial 1 placement](sdp-vu-1.png)

The picture shows the trial state drawn from the plan: the array (red, in the
outlined box) in the middle band between the two rows of SRAMs (grey), and the
cells it displaced, coloured by lane. It was drawn from the snapshot and plan
files, not from a layout viewer.
