# lsu drop: one antenna diode a net at the SRAM inputs

The release run of release 2.0 missed the drop's fast-corner slew bar: 16
SRAM `A_BM` pins over the limit on the tool's run, the legalized control
and the east scatter run, none on the baseline. It was traced to the
flow's pre-route hook (`release-2.0.md`, "Fourth clean clone"): the drop's
RTL ties the eight byte-mask pins of a bank word to one net, the hook put
an antenna diode at every SRAM input pin, so each such net got eight, and
detailed placement spread them up to about 230 um from the pin edge after
the last repair. `2ad4a80` makes the hook put one diode on each SRAM input
net at each macro, at the middle of its pins (906 diodes on the drop in
place of 1,128).

## Runs

A clean clone at `2ad4a80`, with `build/` a link to an empty folder
outside the checkout and an empty HOME, given a copy of the release run's
drop start (`56e4ab9e...8431`, unchanged by the hook, which acts after
clock tree synthesis) and of its tool step (`sdp: 1 of 3 trials kept`,
found up to date), ran at 11:39 UTC on 2026-12-25:

```
make -k -j4 NETLIST=drop LSU_ENGINE_BUILT=1 lsu-run-treeonly lsu-tool-sdp lsu-legal-control lsu-scatter-east
```

These are the four runs of the compare step and of the miss: the
baseline, the tool's run, the legalized control and the east scatter run.
Their route stages took 2,630 to 2,859 s, four side by side, and their
judges 30 to 35 minutes, four side by side. The other runs of both
netlists were not made with the new hook.

## Figures

Sign-off's func mode, from each run's `figures.json`; in brackets the
release run's figures of the same run with a diode at every pin:

| run | setup TNS, ps | setup WNS, ps | failing endpoints | fast slew misses | slow slew misses | slow capacitance misses |
|---|---|---|---|---|---|---|
| treeonly (baseline) | -92,871.6 (-84,240.7) | -1,272.96 (-1,277.53) | 195 (178) | 0 (0) | 43 (162) | 6 (8) |
| tool's run | -211,666.8 (-143,451.6) | -2,100.01 (-2,076.81) | 305 (235) | 0 (16) | 8 (133) | 3 (4) |
| legalized control | -133,813.0 (-133,280.1) | -1,778.74 (-1,599.45) | 242 (220) | 0 (16) | 31 (160) | 4 (9) |
| scatter east | -193,575.7 (-192,168.7) | -2,158.72 (-2,026.64) | 306 (293) | 0 (16) | 25 (185) | 7 (6) |

Every run passed sign-off's placement, routing, DRC (0 markers) and
equivalence checks with no overflow and no hold violation, and failed
slack and electrical; OpenROAD's antenna check after detailed routing
found no violation, as on the release run. The array's 19 cells kept
their sites (integrity 1.0000 after detailed placement, global routing and
detailed routing) on the tool's run and the scatter run. Global routing's
antenna repair inserted 308 to 332 diodes on its first pass (299 to 352
before).

Each final netlist (`6_final.v`) is byte for byte the release run's
(`fb9f35400f1f...`, `bd9dc55963c1...`, `5eba963fb1b9...`,
`8982dc272b19...`): the cells, the hold buffers and the connections are
the same, and only the diodes, the placement that detailed placement gives
the cells around them, and the routing differ (final DEF
`59acb0245849...`, `5d1f5f1d79b6...`, `774938c3bfeb...`,
`b410d9079371...`).

On the tool's run, bank 2's byte-mask net now carries 0.025 pF of wire
(0.051 pF in all) in place of 0.087 pF (0.120 pF), with its one diode at
(50.4, 722.0) um, and the pin's fast-corner slew is 0.163 ns against the
limit of 0.380 ns, read as in `release-2.0.md`.

The compare step (`make lsu-compare NETLIST=drop A=treeonly B=sdp
CONTROL=legal-control`; no rerun was made with the new hook):

```
bar                                            baseline      candidate                  limit  verdict
setup TNS func, ps                             -92871.6      -211666.8            >= -61914.4  MISS
setup WNS func, ps                              -1273.0        -2100.0             >= -1273.0  MISS
placement legal                                    pass           pass                   pass  pass
DRC rules the baseline lacks                          -              0                      0  pass
equivalence proved                                 pass           pass                   pass  pass
overflow                                              0              0                   <= 0  pass
func.fast.hold_violations                             0              0                   <= 0  pass
func.fast.slew_violations                             0              0                   <= 0  pass
func.fast.capacitance_violations                      0              0                   <= 0  pass
func.slow.hold_violations                             0              0                   <= 0  pass
func.slow.slew_violations                            43              8                  <= 43  pass
func.slow.capacitance_violations                      6              3                   <= 6  pass
cell area, um2                                 630656.4       630257.2  within 1%, now -0.06%  pass

gain, ps                                   legalization         arrays          total
setup TNS func                                 -40941.4       -77853.8      -118795.3
setup WNS func                                   -505.8         -321.3         -827.1
baseline treeonly, candidate sdp, noise from treeonly, control legal-control
2 bars missed
```

## Reading

The slew bars are met with the new hook: no fast-corner slew miss on any
of the four runs, and the slow corner's slew misses fall on every run (162 to
43 on the baseline, 133 to 8 on the tool's run). The setup bars stay
missed. With the same netlists, the baseline's TNS moved by 8.6 ns and
the tool's run by 68.2 ns, while the legalized control and the scatter run
moved by less than 1.5 ns: a change of a few hundred physical-only cells
near the SRAM pins moves the routed TNS of this block by tens of ns, as
any change of the start does (README, known issue 26). The tool's run is
now the worst of the four, where it was the best of its scatter in the
release run; its loss against the control, 77.9 ns, and the release run's,
10.2 ns, both lie within that response.

Picture of the tool's run's final placement: `lsu-drop-diodes-sdp.png`.

## First netlist

The same clone, pulled to `cfc66d2` (records only since `2ad4a80`) and
given a copy of the release run's first start (`6b154c4b...a92e`), made
the first netlist's four stock runs and its legalized control with the new
hook at 13:18 UTC:

```
make -k -j5 NETLIST=first LSU_ENGINE_BUILT=1 lsu-run-rebuffer lsu-legal-control lsu-run-margin lsu-run-default lsu-run-treeonly
```

The hook put 913 diodes in place of 1,128. The route stages took 1,834 to
2,248 s, five side by side, and the judges about 30 minutes. The tool's
run on this netlist keeps no array and hands back the start, so its
routed result is rebuffer's, as in the release run; it was not made
again.

| run | setup TNS, ps | setup WNS, ps | failing endpoints | slow slew misses | slow capacitance misses | final netlist |
|---|---|---|---|---|---|---|
| rebuffer (baseline) | -27,573.2 (-28,257.7) | -754.75 (-660.38) | 122 (138) | 7 (3) | 1 (0) | changed |
| default | -32,483.5 (-40,996.0) | -633.51 (-786.78) | 137 (162) | 1 (3) | 1 (0) | changed |
| margin | -36,041.6 (-31,623.5) | -702.44 (-718.67) | 154 (140) | 2 (2) | 1 (1) | changed |
| treeonly | -42,390.5 (-49,958.8) | -571.48 (-736.09) | 213 (245) | 4 (100) | 4 (6) | same (`926e72c64311...`) |
| legalized control | -79,457.6 (-65,691.4) | -1,058.57 (-1,021.91) | 233 (224) | 2 (0) | 4 (5) | changed |

In brackets the release run's figures. No run has a fast-corner slew or
capacitance miss, a hold violation, a DRC marker, a router or antenna
violation or overflow; placement, routing and equivalence pass on each.
Rebuffer keeps the best TNS and stays the baseline; its WNS is 94.4 ps
worse and its three `A_DIN` slew misses stay (`g_bank[0].u_sram/A_DIN[37]`
0.626 ns against 0.595 ns at the slow corner, and two more at 0.606 and
0.598 ns), with four pins of one standard-cell net beside them. These
are data pins with one net each, so the first netlist's `A_DIN` misses
have another cause than the drop's byte-mask nets, which was not traced.
Default, margin and rebuffer repair after global routing, so their final
netlists changed with the diodes; treeonly does not, and its netlist is
the release run's. Its 100 slow-corner slew misses fell to 4, as the
drop's treeonly did.

The legalized control moved by 13.8 ns of TNS and stays below the
baseline, so the first netlist's TNS bar with the new hook would be
-18,382.1 ps against rebuffer; the tool's result is the baseline, so the
bar stays missed. On this netlist the stock runs moved by 0.7 to 8.5 ns
of TNS with the diodes alone (known issue 26).
