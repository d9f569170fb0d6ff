# sdp on the full vu, routed and judged

`make vu-tool` ran sdp on the frozen start with `flow/vu/sdp.cfg`
(`stage_split 1`, `wire_guard 1`) at the engine and front end of `4befc65`,
then the baseline's downstream flow (`flow/vu/repair/default.mk`) with the
legalization guard, and judged the result in fresh processes. A second run
took the same path with nothing selected (`flow/vu/sdp-none.cfg`,
`max_trials 0`) as the noise run of the tool. Both ran beside each other and
beside the drive configuration on the 15-core machine.

## The tool's run

Extraction found 59 datapaths. Per lane these are an operand stage of 184 to
198 cells anchored to its SRAM, a product stage of 3,805 to 4,132 cells and
an accumulator stage of 950 to 1,006 cells, besides the register file
(7,601 cells) and smaller control datapaths. All 24 lane stages were
candidates. Under the wire guard only the operand stage read from
`g_source[7].u_bank` had an origin, and its trial was kept:

```
time 247.8 s
trial 1 arrays a1: kept, 31.4 s (over the trial budget), reserve 66 hold buffers, 0 endpoints with negative hold
  func_slow           -160.988    -160.988    -13322.865    -13294.289      29.147      29.147
cells left to the placer
  no_fit          36445
  shared_cell     4451
  irregular       66
  not_critical    8027
```

The trial took 31.4 s here against 26.8 s for the same plan on a quieter
machine (`sdp-vu-3.md`), so it missed the 30 s aim of the trial budget in
this run. The plan is byte for byte the plan of that run.

`make vu-sdp RUN=sdp CONFIG=default` was run again at `60cb73c` on an idle
machine. sdp wrote a database with the same digest in 162.8 s, with the trial
kept in 17.2 s, detailed placement gave the same databases again, and every
later stage was found up to date, so each digest that the judge read belongs
to the code of `60cb73c` as well.

Every array cell stayed on its planned site through the flow
(`make vu-integrity RUN=sdp`):

```
3_place: all              66     66 1.0000
5_1_grt: all              66     66 1.0000
6_final: all              66     66 1.0000
```

## Against the baseline

`make vu-compare A=default B=sdp NOISE=rerun`:

```
bar                                            baseline      candidate                  limit  verdict
setup TNS func, ps                              -4284.2        -4296.1             >= -2856.1  MISS
setup WNS func, ps                               -113.8         -119.6              >= -113.8  MISS
setup TNS hostclk, ps                               0.0            0.0  baseline not negative  n/a
setup WNS hostclk, ps                               0.0            0.0                 >= 0.0  pass
placement legal                                    pass           pass                   pass  pass
DRC rules the baseline lacks                          -              0                      0  pass
equivalence proved                                 pass           pass                   pass  pass
overflow                                              0              0                   <= 0  pass
cell area, um2                                   6158.3         6153.2  within 1%, now -0.08%  pass
```

The twelve hold, slew and capacitance counts are zero in both runs and pass.
Against the margin configuration, whose WNS is 0.15 ps better, both setup
bars miss as well. The 28.6 ps that the kept array gained in placement TNS
did not survive the downstream flow. Routed TNS is 11.9 ps worse and WNS
5.8 ps worse, with 90 failing endpoints against 91. The trial moved 66 array
cells (median 8.3 um, at most 15.9 um) and displaced 176 others (median
1.2 um). No run measured how far the downstream repair and routing move for
a change of that size without an array, so it is open whether the loss
comes from the array or from the flow's response to any small change.
Sign-off's clock slew check passed on this run (44.9 ps), where every stock
run failed it at 64.4 ps or more. That is a side effect of the changed tree.

## Noise of the tool

The nothing-selected run left the start byte for byte as it was (its result
database has the start's digest `26c7569f...bdb0a`), and every database of
its downstream flow has the digest of the default run, with the legalization
guard installed around every detailed placement. The only exception is
`5_1_grt.odb`, whose bytes differ while its instances, places, orientations,
statuses and nets are the same, as in the drive run. `6_final.odb`,
`6_final.def` and `6_final.v` are equal, so the tool's own noise is zero.

Judged the same way, the nothing-selected run reads the baseline's figures,
and against it only the TNS bar misses, as it must for an unchanged design:

```
setup TNS func, ps                              -4284.2        -4284.2             >= -2856.1  MISS
setup WNS func, ps                               -113.8         -113.8              >= -113.8  pass
```

![routed placement](sdp-vu-routed.png)

The picture is the flow's own final placement picture of this run, scaled
down. The one array (66 cells, 4.4 by 5.9 um at x = 109.5 um, y = 68.9 um)
is too small to see at this scale; `sdp-vu-3-guard.png` shows it over the
plan, which is the same.
