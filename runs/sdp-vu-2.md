# sdp on the full vu, second attempt

The second attempt changed only the engine's array placement, following the
cause found in the first run (`sdp-vu-1.md`): lanes are placed in order of
TNS share, a lane whose pins cannot be reached is planned as a free array
sized to its contents, the origin cost counts the wire inside the array and
weights pushed cells by their criticality, displaced cells are placed most
critical first and may use the free sites inside an array box, and a lane's
own shared cells move into its array. A third array shape, a cluster that
keeps the lane's relative positions from global placement, joined the bit
grids.

The trials were timed on the same frozen start with the same configuration,
func mode, slow corner, placement parasitics. The last line is a complete
sdp run at commit `52c95bf` (`tcl/run_sdp.tcl`, four scenes).

| engine state | arrays (lanes) | WNS ps | TNS ns |
|---|---|---|---|
| start | none | -161.0 | -13.32 |
| first attempt's engine at `e7a80c6` | 1 | -764.1 | -52.37 |
| lanes by TNS share, boxes sized to contents | 2 (7, 1) | -793.5 | -65.95 |
| and the lane's shared cells moved in | 2 | -519.0 | -60.52 |
| and the cluster shape | 2 | -321.7 | -33.87 |
| cluster without the vacated-site terms (`4fe531f`) | 2 | -291.0 | -26.18 |
| `4fe531f`, array cells only, nothing displaced | 2 | -279.1 | -16.91 |
| density count fixed (`52c95bf`), complete run | 2 | -370.1 | -28.04 |

```
trial 1 arrays a1,a2: undone, tns -14714.325, 25.6 s, reserve 5244 hold buffers, 0 endpoints with negative hold
  scene                  setup setup_after           tns     tns_after
  func_slow           -160.988    -370.074    -13322.865    -28037.190
  hostclk_slow         173.327     -88.596         0.000     -1358.395
```

The trial is still undone, so the vu is left as it was and the TNS bar is
missed a second time. The trial took 25.6 s, inside the aim of 30 s. Seven
structures' worth of cells (27,305) remain `no_fit`, because only the middle
band can hold a whole lane.

## Cause

Even with nothing displaced, the arrays alone cost 118 ps of WNS, so a whole
lane of about 5,100 cells placed as one block is still longer in wire than
global placement's own spread. Displacement adds the rest. The paths that end
worst run through shared cells that several datapaths hold and through the
sequencer's restart buffer tree, which no array moves. The density fix made
the box follow the measured local density (0.73 to 0.76 in place of 0.9), and
the figure got worse, so the box size is not yet the lever.

## Next

Splitting each lane at its registers into stage datapaths, so that the
accumulate stage becomes a small array beside its product register and the
multiplier keeps a compact cluster, is the change that the figures point to
and was not started. It needs extraction to bound datapaths at register
words.

![trial 1 placement](sdp-vu-2.png)

The picture is drawn from the snapshot and plan of the complete run: the two
arrays are the dense grey blocks in the middle band (the first outlined), and
displaced cells are coloured by lane.
