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
left `no_fit`. The one array that fitted, lane 7 beside its SRAM, was tried
alone and undone.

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

The array placement of a whole lane as one grid beside its SRAM pins makes
the lane's own paths far longer than global placement does, and the other
lanes find no band near their pins. The cause is being traced from the trial
state's worst paths. Until it is fixed the tool leaves the vu as it found it,
and the first release's TNS bar is not met.
