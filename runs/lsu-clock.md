# lsu: the core clock of the first netlist

The first netlist (LANES 4, LANE_BITS 32, ENTRIES 16, FWD_STAGE 1) was
taken through `flow/lsu` on IHP SG13G2 in the default repair configuration
at a probe clock of 7.0 ns, routed and judged at 7.5, 8.5 and 9.0 ns. No
routed run has yet had its slow-corner WNS within 5 to 10% of the period
below zero. The run at 9.3 ns read 8.5% and sets the clock. All the
runs read the same files of `rtl/lsu`, unchanged between them by their
sha256.

## Netlist and die

Synthesis (ABC area script, buffers counted apart) gives 39,878 cells, of
which 7,822 are buffers that the floorplan removes (`REMOVE_ABC_BUFFERS`),
so 32,056 cells remain with the four SRAMs. They hold 3,015 flip-flops and
398,700 um2 of standard cells. The floorplan adds 3,497 tie cells, since
every register has a reset pin.

The core is 1,615.68 um wide: two banks of 784.48 um and a gap of 46.72 um
between them, on the 0.48 um site grid. Its height of 918.54 um (243 rows)
holds the two rows of banks (118.78 um each), a 40 um channel in front of
each row's pins, and a band of logic about 600 um tall. A core margin of
17.76 and 18.9 um leaves room for the stock supply ring, which gives a die
of 1,651.2 by 956.34 um. At 8.5 ns the routed cell area is 564,654 um2,
about 58% of the band, and sign-off reads 63.2% utilisation over the core
with the banks. The drop netlist has not been synthesized, and whether it
fits this band is not known.

## Runs

The probe at 7.0 ns was run through the tree only. After the tree's repair,
a chain of 36 `rebuffer` cells, each driving only the next, stood on the
path into `b_valid[0]` and read -1.535 ns; removing chains of four or more
(`flow/lsu/hooks/chains.tcl`) left -0.889 ns at `req_ready` with hold
unchanged. The worst register paths after it needed about 7.55 ns, and with
the output's 60% budget a period near 7.5 ns was expected at 7.5% below
zero.

| run | flow, after the tree | flow, routed | sign-off WNS, slow | share of the period | sign-off TNS, slow |
|---|---|---|---|---|---|
| 7.0 ns probe | -0.889 ns (`req_ready`) | not routed | not judged | | |
| 7.5 ns | -1.097 ns (`req_ready`) | -1.1 ns | -1.258 ns (`req_ready`) | 16.8% | -227.0 ns over 774 endpoints |
| 8.5 ns | -0.193 ns (`req_ready`) | -0.6 ns | -1.175 ns (store buffer lookup) | 13.8% | -165.4 ns over 585 endpoints (sign-off's check) |
| 9.3 ns | not read | not read | -0.787 ns (store buffer lookup) | 8.5% | -40.63 ns over 161 endpoints, and -0.367 ns at `req_ready` (sign-off's check) |
| 9.0 ns | not read | not read | -0.985 ns (store buffer lookup) | 10.9% | -89.15 ns over 309 endpoints, and -0.211 ns at `req_ready` (sign-off's check) |

```
fail output_setup/func/slow_1p08V_125C: -1.2582 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to req_ready; 1 of 133 endpoints miss, by 1.258 ns in all
fail setup/func/slow_1p08V_125C: -1.0056 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to s0_wdata[122]$_DFFE_PP_/D; 773 of 3570 endpoints miss, by 225.7 ns in all
```

At 7.5 ns the worst path runs from the store buffer's head pointer through
the free-entry count and the bank arbitration to `req_ready`, and the same
cone reaches the request register's enables. `req_ready` leaves through an
output delay of 40% of the period, so its slack moves with 0.6 P. Its logic
and the mean clock arrival take 0.6 x 7.5 + 1.258 = 5.758 ns, and the
register paths take 7.5 + 1.006 = 8.506 ns. WNS(P) = min(0.6 P - 5.758,
P - 8.506) lies in the window for P from 8.23 to 8.86 ns and at 7.5% for
P = 5.758 / 0.675 = 8.53 ns, so the clock moved to 8.5 ns.

```
fail setup/func/slow_1p08V_125C: -1.1747 ns (at least 0), u_sbuf.head[3]$_DFF_PN0_/Q to g_lookup_grant.b_forward_data[233]$_DFF_P_/D; 584 of 3570 endpoints miss, by 164.8 ns in all
fail output_setup/func/slow_1p08V_125C: -0.59603 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to req_ready; 1 of 133 endpoints miss, by 0.596 ns in all
```

At 8.5 ns `req_ready` came out at -0.596 ns (7.0%), as expected, but a
lookup path of the store buffer became the worst one. The same path reads
-0.623 ns on the flow's own parasitics (`6_final.spef`, the slow corner
alone), so sign-off's extraction makes it 0.55 ns worse. The path's head
pointer decode fans out through `sg13g2_buf_1` cells that placement
inserted, driving up to 240 fF each with slews up to 1.5 ns, where the 12%
of extra capacitance at sign-off's slow corner costs most. By the rule the
path needs 8.5 + 1.175 = 9.675 ns, which gives 9.675 / 1.075 = 9.0 ns.
Raising the flow's slow-corner layer capacitance by 12% in
`flow/lsu/setRC.tcl`, so that repair would see sign-off's slow corner, was
considered and left untried, since it would change the flow as well as the
clock.

```
fail setup/func/slow_1p08V_125C: -0.98529 ns (at least 0), a_word[31]$_DFFE_PP_/Q to g_lookup_grant.b_forward_data[253]$_DFF_P_/D; 309 of 3570 endpoints miss, by 89.15 ns in all
fail output_setup/func/slow_1p08V_125C: -0.21053 ns (at least 0), a_store[1]$_DFFE_PP_/Q to req_ready; 1 of 133 endpoints miss, by 0.2105 ns in all
```

At 9.0 ns (a start of 41,590 cells at placement, flow of `e1cc68d` with the
record at 9.0 ns, six threads downstream) the lookup binds again, at
-0.985 ns, 0.9% of the period beyond the window. It needs 9.985 ns, and
9.985 / 1.075 = 9.29, so the record moved to 9.3 ns. The judge of that run
also failed its period, delay-limit and target checks, because
`signoff/lsu.limits.toml` and `flow/lsu/design.json` still held 8.5 ns;
they now hold 9.3 ns with the record. Routing overflow, router violations,
equivalence, placement and hold passed again. One `A_DIN` pin was over the
slew limit (0.623 ns against 0.595) and two address-register outputs over
300 fF. Its DRC check had not ended when this record was written.

## Failures and fixes

| failure | cause | fix |
|---|---|---|
| `RSZ-0169` in global placement: max cap of `A_DOUT` 0.000 pF | the SRAM views give `max_capacitance : "6.4e-14"` in a library that counts in pF | the flow reads run-time copies under `views/` of each run with 0.064 pF, the end of their delay tables; sign-off lists the pins under `[[timing.macro_pin]]` and holds them to the SDC's design limit |
| `DPL-0036` in the tree stage on a stand-in store buffer | a band of 500 um left the cells at 79% of the free area | the band grew to about 600 um for the real RTL |
| `b_valid[0]` at -1.535 ns after the tree (7.0 ns probe) | 36 chained `rebuffer` cells from setup repair | chains of four or more are removed after repair in the tree and global-route hooks; 40 cells went at 8.5 ns, none at 7.5 ns |
| hold at sign-off -0.160 ns at the slow corner, 28 SRAM `A_DIN` endpoints (7.5 ns) | a hold margin of 0.03 ns against nominal parasitics and about 1 ns of SRAM hold | `HOLD_SLACK_MARGIN` 0.2, with `SLEW_MARGIN` and `CAP_MARGIN` 20 |
| capacitance at sign-off, 46 pins over 300 fF (7.5 ns) | the SDC's design limit of 0.3 pF capped the library's own 0.6 pF and larger limits | design limit 0.6 pF |

Both the settings and the clock changed between the two runs, so the
table below is to be read for hold and the electrical limits, where the
clock enters little.

| sign-off item | 7.5 ns, before | 8.5 ns, after |
|---|---|---|
| hold, slow / typical / fast | -0.160 / -0.096 / -0.073 ns | +0.260 / +0.191 / +0.110 ns |
| hold buffers after the tree | 588 | 2,017 |
| slew over the limit, slow | 4 pins (SRAM `A_DIN`, worst 0.702 ns against 0.595) | 3 pins (SRAM `A_DIN`, worst 0.667 ns) |
| capacitance over the limit, slow | 46 pins (worst 412 fF against 300) | 1 pin (305 fF against 300) |
| router violations | 0 | 0 |
| global-route overflow | 0 | 0 |
| antenna violations after routing (flow's check) | 1 (ratio 219.3 against 200 on Metal2) | 0 |
| equivalence, placement, routing | pass | pass |

## Run times

Four threads a run, beside other work on the machine.

| stage | 7.5 ns | 8.5 ns |
|---|---|---|
| synthesis | 33 s | 32 s |
| floorplan | 8 s | 7 s |
| global placement | 140 s | 125 s |
| detailed placement | 26 s | 26 s |
| clock tree and repair | 108 s | 61 s |
| global route and repair | 286 s | 199 s |
| detailed route, with antenna repair | 2,211 s | 1,191 s |
| final report and GDS | 98 s | 119 s |

## Not run or not checked

The judge of the 7.5 ns run ended after the measurement record had moved to
8.5 ns, and its own timing sessions read the period from the record, so its
`figures.json` was timed at 8.5 ns (WNS -658.2 ps over two endpoints). It
was renamed `figures.at-8.5.json`. The judge now times a run at the period
in its final SDC (`LSU_CLOCK_PERIOD`), and the same sessions rerun by hand
at 7.5 ns read:

```
setup_tns_ps -226992.7259678998
setup_wns_ps -1258.188669393363
setup_violations 774
hold_wns_ps -159.9664851423102
```

A full `make lsu-judge RUN=default` was not repeated, since its DRC check
alone took 4,040 s (kit's maximal deck, passed). The judge of the 8.5 ns run
was still in that check when this record was written, so the 8.5 ns
figures above are sign-off's timing check alone. The strict antenna deck was
not run. The start has not been frozen, and no baseline configuration was
routed.

Pictures of the routed placements: `lsu-clock-7.5.png`, `lsu-clock-8.5.png`
and `lsu-clock-9.0.png` (the flow's final placement view, with the banks
along the top and bottom edges and the ports on the left and right).

## The clock: 9.3 ns

```
fail setup/func/slow_1p08V_125C: -0.78678 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to g_lookup_grant.b_forward_data[32]$_DFF_P_/D; 161 of 3570 endpoints miss, by 40.63 ns in all
fail output_setup/func/slow_1p08V_125C: -0.36708 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to req_ready; 1 of 133 endpoints miss, by 0.3671 ns in all
```

Routed at 9.3 ns in the default configuration (flow of `174eba6`), the
slow-corner WNS is -0.787 ns, 8.5% of the period below zero, inside the
window, so the first netlist's clock is 9.3 ns. Its start
(`build/lsu-first-9.3/start`) has sha256
`6b154c4b9ed78f005d57cb77d1bb0ac6acc8f58f2a401eb388ac4e14ceaca92e` with
41,453 cells at placement. This default run is the first of the baseline's
configurations. Its judge had read timing, equivalence, placement and
routing when this record was written; three `A_DIN` pins were over the slew
limit (worst 0.622 ns against 0.595), hold passed, and the DRC check was
still running. Picture: `lsu-clock-9.3.png`. The other configurations, the
rerun, the nothing-selected run, the legalized control and the tool's run
on this start have not been made.
