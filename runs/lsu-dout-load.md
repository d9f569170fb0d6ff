# lsu: the first netlist's baseline judged with the SRAM read data limit

The first netlist's start was rebuilt by `make lsu-start` with the files of
`ddbb532` (the SDC comment of that commit changes every stage's digest) and
gave the frozen digest again, `6b154c4b...a92e`. Its rebuffer run, the
baseline, was routed with the flow of `2ad4a80` (one antenna diode a SRAM
input net) and judged by `make lsu-judge` with the judge and sign-off files
of `ddbb532`, which hold the SRAM read data pins (`A_DOUT`) to their own
0.064 pF and run `flow/lsu/dout_load.tcl` at both corners.

The routed figures equal those of `lsu-diodes.md`: TNS -27,573.2 ps, WNS
-754.75 ps, 7 slow-corner slew misses (the `A_DIN` pins among them) and one
capacitance miss, no DRC violation, equivalence passing. The load check finds
one read data pin over its limit at the slow corner, by 0.5 fF, so the judge
fails:

```
dout_pins 256        dout_load_pf 0.06454   dout_over 1    (slow)
dout_pins 256        dout_load_pf 0.05197   dout_over 0    (fast)
g_bank[2].u_sram/A_DOUT[16]                   0.06454      1        0.064 over
g_bank[2].u_sram/A_DOUT[17]                   0.06265      1        0.064
lsu-judge rebuffer: SRAM read data over 0.064 pF: dout_over in build/lsu-first/runs/rebuffer/figures.json
```

Sign-off's own electrical check of the same run lists one capacitance miss
at the slow corner, on another pin, and not this one:

```
fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _67179_/Y 301.3 fF (at most 300)
```

Why sign-off does not count `A_DOUT[16]`, whose load the project's check
reads as 64.54 fF from sign-off's own slow-corner SPEF, was not traced. The
flow repairs to the same 0.064 pF with its own parasitics, which read lower
than sign-off's. No other lsu run was judged again: the judge of the first
netlist's rebuffer run was killed once by the out-of-memory handler beside
three vu routes and then made alone.

## Why sign-off does not count the pin

OpenROAD's timer was run by hand on sign-off's slow-corner layout, SPEF and
rewritten Liberty of this run, with `flow/lsu/func.sdc`. It lists the pin as
a violation when asked for every checked pin, and leaves it out when asked
for violators only, which is what sign-off's capacitance check reads:

```
report_check_types -max_capacitance -max_count 100
g_bank[2].u_sram/A_DOUT[16]             0.064000    0.064543   -0.000543 (VIOLATED)
report_check_types -max_capacitance -violators
_67179_/Y                               0.300000    0.301316   -0.001316 (VIOLATED)
sta::max_capacitance_violation_count    1
```

With a design limit set below the pin's load, the violators list names the
pin at a slack of -1.043 fF and -2.043 fF and not at -0.843 fF. The timer's
violators list and count leave out a slack within 1e-15 of zero in SI units,
so a load up to 1 fF over its limit is not counted. The judge's own count
(`sta::max_capacitance_violation_count`) had the same blind spot. Since `0fa92a1` the judge counts the VIOLATED
lines of the full listing (`flow/judge/timing.tcl`, test `judge_counts`).

The timing sessions of this run were made again with that count (`JUDGE_REDO=sessions`,
by hand, so the run's `lsu-judge` stamp still names the earlier judge). The
only figure that changed is the slow-corner capacitance count, from 1 to 2.
The same was done for the vu third start's default, legalized control,
treeonly, rebuffer and tool runs, where no figure changed.
