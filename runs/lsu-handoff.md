# Hand-off legalization: the default

`handoff_legalize` stays 0. The decision rests on routed samples of both
settings on both blocks, each a start with nothing kept by the tool, so that
the setting alone differs. With the setting off the flow legalizes the start
after repair; with it on the start is legalized once by the tool's hand-off
steps first. The figures are sign-off's func slow-corner setup TNS, the
register paths and the outputs together.

| block | setting off | setting on |
|---|---|---|
| vu (1250 ps) | baseline -3,157.2; shifted east -3,167.4, west -2,969.6, north -3,080.3 ps | legalized control -2,798.9; shifted and legalized east -2,959.0, west -2,862.2 ps |
| lsu first netlist (9.3 ns) | baseline -28,257.7 (its rerun and the tool's run give the same DEF); shifted east -65,191.4, west -72,497.5, north -65,461.7 ps | legalized control -65,691.4; shifted and legalized east -71,661.4, west -111,910.9 ps |

On the vu the legalized samples average -2,873.4 ps against -3,093.6 ps, a
gain of 220 ps. On the lsu the three legalized samples average -83,087.9 ps
against -67,716.9 ps for the three shifts left to the flow, and the baseline
itself routed at -28,258 ps, better than every sample of either setting. The
setting gains on one block and loses on the other, so it stays off, and a
block owner may turn it on where the block's own samples show a gain. The
compare step keeps judging the TNS bar against the better of the baseline and
the legalized control, so a run with the setting on is not credited with the
flow's gain.

The shifts are the tool's candidate datapaths moved as a whole by one site
east or west or one row north on the start (`make lsu-spread`, `make
vu-spread`). The lsu's five were routed with the baseline's rebuffer
configuration from the files of `455a2f9`, three threads for the control and
two for the shifts, beside other runs.

The vu's legalized samples were made before `improve_placement` got the
stock limit of 5 sites and 1 row (`runs/vu-handoff.md`). The vu's control
legalized with the limit (14,205.3 um of displacement in all, largest
7.1 um, against 21,222.7 um and 70.75 um without it) was started again, and
its detailed routing was killed by the kernel's out-of-memory handler with
eleven other runs on the machine, so it has no figure. The lsu's samples
were made with the limit (182,763.3 um in all, largest 27.4 um; without it
394,736.0 um and 1,194.5 um).

With the setting on and nothing kept, the tool's database has the design
digest of the legalized control (`642153f3...1f07`), but 16 DEF lines differ
on eight nets, whose pins the tool's undone scratch repair left in another
order, so its routed result need not equal the control's. It was not routed.

![lsu legalized control](lsu-legal-control.png)
