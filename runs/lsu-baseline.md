# lsu: the baseline of the first netlist

Four stock repair configurations of `flow/lsu/repair/` were routed from the
frozen start (`runs/lsu-start.md`) at 9.3 ns and judged by sign-off. The
default run is the clock measurement's run at 9.3 ns (`runs/lsu-clock.md`),
routed with four threads and judged again here; margin, rebuffer and
treeonly ran with three threads from the files of `e2b8812`, side by side
with other runs. The flow files that enter the stage stamps had the same
content for all four.

| configuration | setup TNS, slow | setup WNS, slow | failing endpoints | hold slack slow / fast | slew over limit | capacitance over limit | cell area | hold buffers |
|---|---|---|---|---|---|---|---|---|
| default | -40,996.0 ps | -786.78 ps | 162 | 0.240 / 0.111 ns | 3 | 0 | 555,064.9 um2 | 2,028 |
| margin | -31,623.5 ps | -718.67 ps | 140 | 0.241 / 0.118 ns | 2 | 1 | 555,017.7 um2 | 2,024 |
| rebuffer | -28,257.7 ps | -660.38 ps | 138 | 0.217 / 0.126 ns | 3 | 0 | 555,366.1 um2 | 2,024 |
| treeonly | -49,958.8 ps | -736.09 ps | 245 | 0.272 / 0.130 ns | 100 | 6 | 553,709.5 um2 | 1,998 |

The TNS and WNS count the register paths and the output `req_ready`
together, as the judge's `figures.json` gives them. Every run has no DRC
marker, no router violation, no global-route overflow, and equivalence and
placement pass. The slew misses are SRAM `A_DIN` pins (about 0.62 ns against
0.595 ns); treeonly, which skips repair at global routing, leaves 100.

Rebuffer is the baseline, and `flow/lsu/first/measure.mk` names it. At
global routing every configuration reads positive slack on the flow's own
parasitics (rebuffer: WNS +0.028 ns after repair), and sign-off then fails
the store buffer's lookup into the forwarding register:

```
fail setup/func/slow_1p08V_125C: -0.66038 ns (at least 0), a_word[31]$_DFFE_PP_/Q to g_lookup_grant.b_forward_data[254]$_DFF_P_/D; 137 of 3570 endpoints miss, by 27.95 ns in all
fail output_setup/func/slow_1p08V_125C: -0.30599 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to req_ready; 1 of 133 endpoints miss, by 0.306 ns in all
```

So the configurations differ by how their repair lands on paths that the
flow believes met, and the spread between them (21.7 ns of TNS) is of the
size of a run's noise on such paths, not of a rule. The TNS bar of a third
is 9,419.2 ps against this baseline.

## Placement bound

`make lsu-bound RUN=rebuffer` (`build/lsu-first/bound/rebuffer`):

```
func slow corner: TNS -28257.7 ps, 138 failing endpoints, a third of the TNS 9419.2 ps
wire-dependent delay on the worst paths: 665235.8 ps in all, 25295.7 ps of it net RC delay
bound, sum of min(-slack, wire-dependent delay): 28257.7 ps, 100.0% of the TNS
endpoint bound, sum of min(-slack, bare-net slack gain): 28257.7 ps
```

Every failing path carries about 5 ns of wire-dependent delay in a 9.6 ns
path, far more than its negative slack, so the bound is all of the TNS and
does not rank the endpoints. It says that wire could pay for the whole
TNS, not that placement can recover it: the wire-dependent delay counts the
gates' load-dependent delay too, and only 25.3 ns of the 665 ns is net RC.

![rebuffer](lsu-baseline-rebuffer.png)

The picture is the flow's final placement picture of the rebuffer run,
scaled down: the four banks on the top and bottom edges, the logic between
them and the pins on the left and right.
