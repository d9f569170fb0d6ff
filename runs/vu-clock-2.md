# vu: the core clock of the second start

The second start (RTL of commit c88edfd, the host port's core reset seen
asynchronously) was first built at the first start's core clock, 1150 ps, and
then rebuilt at 1250 ps. All figures are func mode at the slow corner.

## At 1150 ps

`build/vu2/start` was built twice, on two machines, and gave the same digest
both times (`f94169c0...9b4d`). Its placement estimate is WNS -259.1 ps and
TNS -28,287.7 ps (`vu-start-2.md`), against -161.0 ps and -13,323 ps for the
first start at the same clock.

No default run from it was routed. The first one was ended by a machine stop
in detailed routing, after its global-route repair had read WNS -224.1 ps
(`5_1_grt.log`, endpoint table); those logs were lost with the machine. The
second one, started beside six other full-size runs, was killed by the
kernel's out-of-memory handler in detailed routing (10.7 GB peak for that
process), as were two of the runs below.

The clock was therefore changed from the estimates, not from a routed figure.
On the first start the routed WNS came out 7.5 ps better than the figure after
the tree and its repair and 27.8 ps better than the global-route figure
(`vu-clock.md`). With the second start's -224.1 ps after global routing, the
routed WNS at 1150 ps was expected near -196 ps, so its worst path needs
about D = 1150 + 196 = 1346 ps. WNS lies in the window when
D / 1.10 <= P <= D / 1.05, from 1224 to 1282 ps, and the middle of the window,
7.5% of the period, gives P = 1346 / 1.075 = 1252 ps. The clock moved to
1250 ps in `flow/vu/common.sdc`, `flow/vu/design.json` and
`signoff/vu.limits.toml`. The flow's synthesis takes the same figure as its
ABC clock, so the netlist changed too.

## At 1250 ps

The start built at 1250 ps (`build/vu3/start`, digest `66601c69...438c`)
routed in the default configuration and was judged by `make vu-judge
RUN=default`:

| stage (1250 ps) | WNS, ps | TNS, ps | read from |
|---|---|---|---|
| start, placement estimate | -137.3 | -8,599.9 | `figures.txt` of the start |
| routed, flow's final report | -113.5 | -3,157.2 | `6_corners.rpt` |
| routed, judge and sign-off | -113.48 | -3,157.2 | `figures.json`, `judge/timing` |

```
fail setup/func/SS: -0.11348 ns (at least 0), g_lane[0].u_lane.b[6]$_DFF_P_/Q to g_lane[0].u_lane.product[42]$_DFF_P_/D; 74 of 3108 endpoints miss, by 3.157 ns in all
```

-113.48 ps is 9.1% of 1250 ps, inside the window of 5 to 10%, so the clock
stays at 1250 ps and this start is frozen. The worst path needs D = 1363.5 ps,
17 ps more than the estimate above; at 1240 ps it would have been 10.0%.
