# vu: placement bound of the first baseline

The bound asks how much setup TNS placement could win at most on the
baseline's routed design. Placement acts on wire, so each failing endpoint
can gain no more than the part of its path delay that depends on wire, and
no more than its own negative slack. The bound is the sum over the failing
endpoints of the lesser of the two. Only when the bound falls short of a
third of the TNS is the TNS bar out of reach by placement alone.

`make vu-bound VU_BUILD=build/vu RUN=default OUT=build/analysis/bound/default2`
ran `flow/vu/bound.tcl` on the baseline of the first start
(`build/vu/runs/probe`). `VU_BUILD` is given because the make file now points
at the second start.

## Method

Both timing sessions read what the judge reads: sign-off's layout and its
slow-corner SPEF, the committed func SDC with its derates (5% on cells and
wires, 10% on the SRAM), propagated clocks and on-chip variation. The routed
session must reproduce the judge's TNS within 0.05 ps and its count of
failing endpoints, or the script stops.

The wire-dependent delay of a path is its data path delay, from the launch
clock pin to the endpoint, with the sign-off parasitics, less the delay of
the same path in a second session where every data net is bare. A bare net
has no wire resistance and no wire capacitance, so its driver sees only the
pin capacitance of its loads and its wire delay is zero. The second session
follows the routed path pin by pin and edge by edge (`-rise_through` and
`-fall_through` at every pin), so the difference holds the wire RC delay,
the cell delay that wire load adds, and the slew that wire load passes on to
the next stage. Clock nets keep their routed parasitics, and so does the
fanin of every cell that drives a clock net. The clock mux takes its output
slew from its select inputs as well, and without them the launch clock moved
by 1.06 ps in a first try. The script now stops if a launch clock arrival
differs between the sessions by more than 0.01 ps, or if a data net of a
bare path still has a wire delay.

A second figure, the endpoint bound, takes the gain of each endpoint's slack
in the bare session over all its paths. A path other than the worst can then
limit the gain, so this figure cannot exceed the path bound.

## Result

| figure | ps |
|---|---|
| func slow-corner TNS (91 failing endpoints) | -4,284.2 |
| a third of the TNS | 1,428.1 |
| wire-dependent delay, sum over the 91 worst paths | 10,093.2 |
| of it net RC delay | 1,926.2 |
| bound, sum of min(-slack, wire-dependent delay) | 4,220.5 |
| endpoint bound, sum of min(-slack, slack gain with bare nets) | 4,098.6 |

The bound is 98.5% of the TNS and lies far above a third of it, so the wire
on the failing paths does not rule out the TNS bar. A worst path carries 68 to
173 ps of wire-dependent delay (median 105 ps) in a data path of about
1,140 ps, a share near 10%. On 85 of the 91 endpoints it is larger than the
negative slack. About a fifth of it is net RC delay; the rest is cell delay
caused by wire capacitance, which on ASAP7 is large against the pin
capacitance of the small cells in the multipliers.

The largest terms:

```
    term     slack data path      wire    net RC bare gain stages  endpoint (startpoint)
  113.76   -113.76   1213.48    132.15     19.17    111.22     31  g_lane[0].u_lane.product[43]$_DFF_P_/D (g_lane[0].u_lane.a[0]$_DFF_P_)
  112.64   -112.64   1199.94    132.28     19.11    111.36     31  g_lane[0].u_lane.product[41]$_DFF_P_/D (g_lane[0].u_lane.a[0]$_DFF_P_)
  112.13   -112.13   1212.36    120.10     12.85    102.13     31  g_lane[0].u_lane.product[42]$_DFF_P_/D (g_lane[0].u_lane.b[6]$_DFF_P_)
  111.27   -111.27   1208.05    120.61     12.95    102.64     31  g_lane[0].u_lane.product[40]$_DFF_P_/D (g_lane[0].u_lane.b[6]$_DFF_P_)
  111.22   -111.22   1195.00    125.40     18.50    104.87     30  g_lane[0].u_lane.product[35]$_DFF_P_/D (g_lane[0].u_lane.a[0]$_DFF_P_)
   97.60    -97.60   1193.36    134.27     19.35    114.10     30  g_lane[0].u_lane.product[39]$_DFF_P_/D (g_lane[0].u_lane.a[0]$_DFF_P_)
   96.31    -96.31   1192.34    130.84     15.15    117.70     30  g_lane[0].u_lane.product[36]$_DFF_P_/D (g_lane[0].u_lane.b[6]$_DFF_P_)
   89.68    -89.68   1186.51    141.11     20.50    118.66     30  g_lane[0].u_lane.product[37]$_DFF_P_/D (g_lane[0].u_lane.a[0]$_DFF_P_)
   89.18    -89.18   1189.89    172.84     36.44    112.73     31  g_lane[1].u_lane.product[43]$_DFF_P_/D (g_lane[1].u_lane.b[2]$_DFF_P_)
   88.81    -97.60   1174.17     88.81     14.66     75.33     32  g_lane[4].u_lane.product[43]$_DFF_P_/D (g_lane[4].u_lane.b[6]$_DFF_P_)
   87.77    -90.61   1168.30     87.77     14.55     86.50     31  g_lane[4].u_lane.product[35]$_DFF_P_/D (g_lane[4].u_lane.b[6]$_DFF_P_)
   87.11    -97.33   1187.45     87.11     14.52     75.72     32  g_lane[4].u_lane.product[39]$_DFF_P_/D (g_lane[4].u_lane.b[6]$_DFF_P_)
```

"wire" is the wire-dependent delay of the worst path, "net RC" the part of it
spent in the nets, and "bare gain" the slack gain of the endpoint over all its
paths. The full table is `bound.txt` in the output folder.

## Checks by hand

On the worst path (`g_lane[0].u_lane.product[43]`) the reports of both
sessions were read line by line. The launch clock reaches
`g_lane[0].u_lane.a[0]$_DFF_P_/CLK` at 300.2317 ps in both. The data arrives
at 1,513.7128 ps routed and 1,381.5649 ps bare, a difference of 132.15 ps,
the table's figure. The increments at the 31 input pins of the routed path add
up to 19.17 ps of net delay, and every such increment is 0.0000 in the bare
report. One stage, `_48696_` (XNOR2x2), drives 2.2914 fF routed and
1.4713 fF bare, and its delay falls from 45.31 to 42.74 ps. The bare loads of
three nets were added up from the Liberty pin capacitances: 7.4858 fF on
`a[0]` (eight loads) and 3.2196 fF on `net16775` equal the report, and
1.4799 fF on `_18360_` against 1.4713 fF in the report is the difference
between the pin's mean and fall capacitance. The bare path meets timing with
18.40 ps of slack, its setup time 0.004 ps shorter than routed.

Two bad inputs stopped the script with exit status 1 and one line on stderr:
a run folder that does not exist (`final.odb is missing`) and a judge figure
file with an unparsable TNS line (`no setup_tns_ps in ...`). The launch clock
check stopped the first version of the bare session, which kept the clock
nets alone (`the launch clock of endpoint 0 arrives at 299.1724 ps bare and
300.2317 ps routed`). The bare path must also pass the same pins with the
same edges as the routed one; that check has not been seen to fail.

## Not checked

The bound removes all data wire, which no placement can do, and it keeps the
netlist of the routed run, while repair would size and buffer a different
placement in its own way. It is an upper limit, not a forecast. Only the func
mode at the slow corner was bounded; hold and the fast corner were not looked
at. Coupling capacitance between a clock net and a bare data net stays on the
clock net as grounded capacitance. The bound of an endpoint reached only
through a path that is not its worst is covered by the endpoint bound and not
by the path bound. Only the first start's baseline was bounded.
