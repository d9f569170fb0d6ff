# vu: placement bound of the second start's baseline

`make vu-bound RUN=default` on the default run of the frozen second start at
1250 ps (`build/vu3/runs/default`, `vu-baseline-2.md`), with the method of
`vu-bound-1.md`: for each failing func slow-corner endpoint, the worst path's
wire-dependent delay (net RC delay plus the cell delay caused by wire load,
from the routed parasitics against the same path with bare nets), and the sum
over endpoints of the lesser of that delay and the endpoint's negative slack.

```
func slow corner: TNS -3157.2 ps, 74 failing endpoints, a third of the TNS 1052.4 ps
parasitics: 264 unannotated drivers routed, 50693 bare, 347 clock nets kept
wire-dependent delay on the worst paths: 8297.7 ps in all, 1262.0 ps of it net RC delay
bound, sum of min(-slack, wire-dependent delay): 3151.7 ps, 99.8% of the TNS
endpoint bound, sum of min(-slack, bare-net slack gain): 3148.0 ps
a third of the TNS: 1052.4 ps; the bound is at or above it
```

The bound, 3,151.7 ps, is three times a third of the TNS, as on the first
start (4,220.5 against 1,428.1 ps): wire on the failing paths could pay for
the TNS bar, so the bar is not out of reach of placement by this measure. It
says nothing of how much of that wire a row-legal array can remove; the
derived arrays of `sdp-vu-4.md` lengthen the product lanes instead.

The rerun's `figures.json` equals the default run's in every figure but its
name and the `5_1_grt.odb` digest.

## Checks seen to fail

The bound of the release run's default (`release-1.0.md`, `make vu-bound
RUN=default`) equals the one above. Its checks were then run on bad inputs
made from that run, in folders outside the repository:

| bad input | message, exit 1 |
|---|---|
| the judge's figures set to TNS 0 and no failing endpoint, with `VU_CORE_PERIOD=5000`, so that func passes | `bound: no failing endpoint in func at the slow corner` |
| the bare step (`BOUND_STEP=bare`) given the worst routed path with the two pins of one gate taken out of its list | `bound: the bare path of endpoint 0 does not follow the routed path` |
| the bare step given the worst routed path with one pin's edge turned from fall to rise | `bound: no startpoint in the bare path of endpoint 0` |
