# lsu: the netlist drop

The drop is the lsu RTL at its second parameter set (LANES 4, LANE_BITS 64,
ENTRIES 16, FWD_STAGE 2), synthesized afresh by `make lsu-start
NETLIST=drop` on the first netlist's die, macro placement, pin edges and
constraint files. It was first built at the first netlist's clock of
9.3 ns, then at 10.2, 10.8 and 11.3 ns as its routed stock runs fell outside
the clock window. The starts at 10.2 and 10.8 ns and their runs were made in
a clean clone with an empty build folder, side by side with the first
netlist's release runs (`release-2.0.md`), as was the start at 11.3 ns. The synthesized netlist is the same file at 10.2 and
10.8 ns (sha256 of `1_2_yosys.v` `f1ad658e...3d11`, 44,888 cells with 3,843
flip-flops); the starts differ from floorplan on.

## At 11.3 ns

The start at 11.3 ns was built in the release clone at `c02aeff`: sha256
`56e4ab9eb8265fa0bcfcd7af547a722697b764b30a0e7e3fc9a155a84e378431`, the same
synthesized netlist again (`f1ad658e...3d11`), 45,309 cells at global
placement, 535,890.3 um2 (61.2% of the core), slow setup WNS +678.3 ps and
TNS 0 at placement, hold WNS -720.2 ps. On a new machine with an empty build
folder, a fresh clone at `66bca73` rebuilt it with the same sha256 and
figures, and `make lsu-tool-none NETLIST=drop` again gave the start file back
(`lsu-tool-none: the tool's database equals the start (56e4ab9e...8431)`).
Its design digest is `56cd8a45e5a7b2e5f71542cb977a9929be0e15a91cf766c377fb871df3608e26`.

### Stock runs at 11.3 ns

All five routed in the clean clone at `66bca73`. Sign-off's timing check,
func mode, slow corner:

| configuration | setup WNS, ns | share of 11.3 ns | register TNS, ns | failing endpoints | `req_ready`, ns | TNS, ns |
|---|---|---|---|---|---|---|
| treeonly | -1.2775 | 11.3% | -83.79 | 177 | -0.4507 | -84.24 |
| drtantenna | -1.4290 | 12.6% | -118.0 | 260 | -0.5346 | -118.53 |
| rebuffer | -1.5161 | 13.4% | -119.2 | 253 | -0.4645 | -119.66 |
| default | -1.5161 | 13.4% | -110.1 | 217 | -0.5837 | -110.68 |
| margin | -1.5841 | 14.0% | -155.3 | 330 | -0.6392 | -155.94 |

Default and margin read the same figures as in the first build of this
start. Picture of the treeonly run's final placement:
`lsu-drop-treeonly-11.3.png`.

Treeonly has the best TNS and is the drop's baseline at 11.3 ns
(`LSU_REPAIR = treeonly` in `flow/lsu/drop/measure.mk`). Its WNS is 11.3%
of the period, outside the window again. The rule would move the clock to
11.7 ns, but the period was not moved a fifth time, since over four periods
the baseline's routed WNS stayed between -1.1 and -1.7 ns whatever the
period, so the window stays missed (known issue 29) and the drop's runs go
on at 11.3 ns. The judges of treeonly, rebuffer and drtantenna later finished in the
same clone: each passed sign-off's placement, routing, DRC (0 markers) and
equivalence checks with no overflow, and their `figures.json` read TNS
-84,240.7, -119,709.8 and -118,562.7 ps, WNS -1,277.53, -1,516.06 and
-1,429.04 ps, 178, 254 and 261 failing endpoints and cell areas of
631,930.1, 633,082.3 and 632,743.0 um2 (the table's TNS column is the sum
of sign-off's rounded summary lines). The judges of default and margin
were not run in this clone.

```
fail setup/func/slow_1p08V_125C: -1.2775 ns (at least 0), a_store[1]$_DFFE_PP_/Q to u_sbuf.word[9]$_DFFE_PP_/D; 177 of 4398 endpoints miss, by 83.79 ns in all
fail setup/func/slow_1p08V_125C: -1.5161 ns (at least 0), a_valid[0]$_DFF_PN0_/Q to u_sbuf.data[32]$_DFFE_PP_/D; 217 of 4398 endpoints miss, by 110.1 ns in all
```

### The tool at 11.3 ns

With `flow/lsu/sdp.cfg` unchanged, the tool kept an array on the lsu for the
first time (353.1 s):

```
sdp: 1 of 3 trials kept, 7683 datapath cells left to the placer
trial 1 arrays a1: undone, tns -11.778, 9.3 s (plan 0.0 s, 98 cells moved, 182 nets estimated again), reserve 9 hold cells, 555 endpoints with negative hold
trial 2 arrays a2: kept, 9.9 s (plan 0.0 s, 66 cells moved, 115 nets estimated again), reserve 5 hold cells, 555 endpoints with negative hold
trial 3 arrays a3: dropped at the confirmation, tns -6.834
```

The kept array `a2` is datapath 39, 19 cells over six bits, the store
buffer's `u_sbuf.older_mask` registers (bits 19, 20, 22, 23, 27 and 31) with
their next-state gates, placed in one part between x 1055.5 and 1115.5 um
over rows 49 to 84. Its gain at placement is small: the start meets timing
at zero, so the trials were judged against the target of 10% of the period,
and `a2` moved the target TNS from -4,035.4 to -4,028.0 ps. The derived
array's wire is 1.058 times its global placement wire.

The run that was routed was made again at `512882c` with the fixed guard;
it kept the same array with the same figures and took 287.9 s, of which the
confirmation on a scratch route took 196.4 s and each trial 7.1 to 7.8 s.

### Datapaths of both netlists at their clocks

The datapaths of the drop's run at 11.3 ns (`512882c`, digest
`56cd8a45...8e26`, 94 datapaths, 7,683 cells left to the placer) beside the
first netlist's run at 9.3 ns in the same clone (digest `18d5af89...498d`, 0
of 5 trials kept, 119 datapaths, 5,861 cells left), named by the registers
of their member words as `plan.txt`, the report's `arrays` section and
`left.tsv` give them. A lane is one datapath of the report; the store and
response data datapaths each hold one bit position across the bytes of one
request lane, so a 32-bit lane gives 4 bits and a 64-bit lane 8. Slacks are
the report's `wns` column at placement for a candidate, or the
`not_critical` figure of `left.tsv`.

| datapath kind | first netlist (9.3 ns) | drop (11.3 ns) |
|---|---|---|
| request store data (`s0_wdata`) | 32 lanes of 4 bits, 20 cells (28 lanes) or 32 to 33 cells (the four bit-7 lanes), candidates at +196.8 to +1,081.8 ps, `wire_longer` (1.160 to 2.201); one lane (datapath 31, 18 cells) tried, `dropped_confirm` (-5,168.2 ps) | 28 lanes of 8 bits, 65 to 72 cells, not candidates, `not_critical` (+1,466.5 to +2,615.5 ps) and `shared_cell` |
| request flags (`s0_valid`, `s0_store`, `s0_size`, `s0_signed`) | store, size and sign with their ports, 4 to 6 bits, 16 to 32 cells, candidates at +36.9 to +48.9 ps; size and sign tried, `trial_worsened` (-185.8 and -160.2 ps), store `wire_longer` (1.197) | valid with its port, store and sign, 4 bits each, 12 to 24 cells, `not_critical` |
| address operands (`s0_base`, `s0_index`) | six lanes of 13 bits, 216 to 259 cells, `not_critical` and `shared_cell`; two of 89 bits with the `req_base` and `req_index` ports, 236 and 267 cells, `irregular` | the registers form no datapath; the ports alone give `req_index` (102 and 26 bits) and `req_base` (96 and 32 bits), 54 to 93 cells, `irregular` and `shared_cell` |
| address offset (`s0_offset`) | four lanes of 12 bits, 211 to 231 cells; the lane with the `req_offset` port a candidate (+50.3 ps), tried, `trial_worsened` (-228.4 ps, 60 cells); three `not_critical` | the `req_offset` port alone, 32 and 16 bits, 96 and 48 cells, `irregular` |
| alignment (`a_data`, `a_mask`) | 28 lanes of 4 bits (`a_data`), 20 to 22 cells, `not_critical` | `a_data` not formed; one lane of 4 bits over the four lanes' `a_mask` words, 445 cells, `not_critical` and `shared_cell` |
| address register flags (`a_size`, `a_signed`) | `a_size` 4 bits, 16 cells, candidate (+1,236.9 ps), tried, `trial_worsened` (-0.3 ps); `a_signed` 4 bits, 16 cells, `not_critical` | `a_signed` 4 bits, 8 cells, `not_critical`; `a_size` not formed |
| store buffer entries (`u_sbuf.data`) | two lanes of 8 and 7 bits, 378 and 347 cells, candidates at +527.5 ps, `wire_longer` (1.152, 1.254) on 179 slice cells and `shared_cell` on 424 | not formed (its words were extracted, mixed with `word` and `mask`) |
| store buffer masks (`u_sbuf.older_mask`) | request lane 0 only, 9 and 6 bits, 36 and 25 cells, `not_critical` | request lanes 0 and 1, 10 and 6 bits each, 24 to 75 cells; lane 1's two are candidates at +678.3 ps, the 10 bits tried, `trial_worsened` (-11.8 ps, 31 cells), the 6 bits kept as `a2` (19 cells); lane 0's 10 bits a candidate with its structure (+5,467.1 ps), `wire_longer` (1.217); lane 0's 6 bits `not_critical` |
| lookup registers (`g_lookup_read.b_older`, `g_lookup_read.b_word`) | absent (`FWD_STAGE` 1) | `b_older` as the masks, 10 and 6 bits for request lanes 0 and 1, 18 to 75 cells; lane 1's 10 bits tried, `dropped_confirm` (-6.8 ps, 30 cells), lane 1's 6 bits a candidate, `wire_longer` (1.307), lane 0's `not_critical`; `b_word` four lanes of 9 and 10 bits, one per request lane, 15 to 24 cells, `not_critical` |
| forwarding (`r_forward_data`) | one lane of 64 bits (request lane 0), 64 cells, `not_critical` (+8,429.8 ps) | two byte lanes, 5 bits (lane 2, byte 3) and 9 bits (lane 0, byte 7 with its `r_forward_mask` bit), 870 and 933 cells, candidates at +937.8 ps, `wire_longer` (1.380, 1.286) on 131 slice cells and `shared_cell` on 1,547 |
| response data (`resp_data`) | 32 lanes of 4 bits, 67 to 118 cells, `not_critical` (+4,357.2 to +5,085.0 ps) and `shared_cell` | 33 lanes: 14 of 8 bits and 2 of 7 bits for request lanes 1 and 3, 100 to 158 cells, and 17 of 4 to 16 bits for lanes 0 and 2, 88 to 367 cells, all `not_critical` (+4,835.5 to +6,288.3 ps) and `shared_cell` |
| later lane flags (`b_size`, `b_offset`, `b_signed`, `r_size`, `r_signed`, `r_valid`, `d_valid`, `resp_valid`) | five lanes of 4 bits (`b_size` twice, `b_signed`, `r_size`, `r_signed`), 4 or 5 cells, `not_critical` | eight lanes, `b_size` of 8 bits and the others of 4 bits (the `resp_valid` port among them), 4 to 8 cells, `not_critical` |

The widened lanes show in the store data and the response data, whose
datapaths grow from 4 to 8 bits because a lane now holds eight bytes. The
store data keeps that form in 28 lanes (request lane 2 gives four of its
eight bits), and the response data only for request lanes 1 and 3, while
lanes 0 and 2 break into 17 irregular widths; neither is a candidate at
11.3 ns. The moved forwarding stage shows in two places: the lookup's own
registers `g_lookup_read.b_word` and `b_older` exist only on the drop and
form eight datapaths, and the lookup now ends at `r_forward_data`, which
changes from one plain 64-bit copy register of 64 cells to two byte
datapaths of 870 and 933 cells, candidates at +937.8 ps. Request lane 1's
older-mask datapaths, in `u_sbuf.older_mask` and `b_older`, carry the
start's worst slack (+678.3 ps, at `u_sbuf.data[38]`) and gave all three
trials.

The kept array `a2` is datapath 39 (structure 11, 6 bits, 52 cells): the
registers `u_sbuf.older_mask[19]`, `[20]`, `[22]`, `[23]`, `[27]` and `[31]`,
request lane 1's older mask for store buffer entries 3, 4, 6, 7, 11 and 15.
Its 19 array cells are the six flip-flops, their eight slice gates and five
shared gates that serve no other datapath; its other 33 shared cells were
left as `shared_cell`.

The settings of both runs, from `flow/lsu/settings.sh first` and `drop` at
`e54c826`: the tool's configuration `flow/lsu/sdp.cfg` reads
`606b2e3011d0a6aca651dd06384563d6b084151637fa74652c3a0b4847b06946` for both,
every shared flow file up to the start sums to `shared
3f1576ee3ea9825db132e2dfa338baad263af88101cbbaff7bf91646e0688e67` for both,
and only the parameter sets (`59e6d104...2b3a` first, `db29e233...dd93`
drop) and the measurement records (`63b377dd...4951` first, `330dbcd4...4f21`
drop, at 11.3 ns with treeonly) differ.

### Detailed placement failed on the kept array

The tool's run (`make lsu-sdp NETLIST=drop RUN=sdp CONFIG=drtantenna`)
stopped in the flow's detailed placement, although the guard had locked
every array cell on its planned site and each lay inside its region box:

```
guard: 19 array cells locked, 0 of 0 buffers in array regions adopted, 0 group cells without room released
[WARNING DPL-0008] Region placement check failed (19).
[ERROR DPL-0033] detailed placement checks failed.
```

OpenROAD's region check finds the row of a cell as its height in rows above
the core's lower edge, while its placement grid numbers the rows from the
lowest row. The lsu's core starts at y 18.9 um and its lowest row at
181.44 um, under the lower banks, so each array cell was looked for 43 rows
too high, outside its box. On the failed database, `check_placement`
passed once the core's lower edge was set to the lowest row. The same fault
gave the range error of the reduced lsu (known issue 22), whose regions lay
higher above the lowest row.

The guard now raises the core's lower edge to the lowest row around each
detailed placement, antenna repair and placement check while the tool's
groups are on the design, and puts it back after. Antenna repair joined the
guarded steps because the reduced lsu then stopped in global routing with
`DPL-0017` on a locked array cell: `repair_antennas` legalizes its diodes by
detailed placement, outside the guard. With both changes, the flow's
detailed placement on the failed run's input passed with every array cell
on its site (`sdp::integrity` 1.0000), and the reduced lsu through the tool
passed to global routing with no overflow. The tool's run on the drop was
then made again from the start at `512882c` with the baseline's
configuration (`make lsu-sdp NETLIST=drop RUN=sdp CONFIG=treeonly`). It kept
the same array and passed detailed placement and the clock tree:

```
sdp: 1 of 3 trials kept, 7683 datapath cells left to the placer
guard: 19 array cells locked, 0 of 0 buffers in array regions adopted, 0 group cells without room released
guard: 19 array cells locked, 0 of 6 buffers in array regions adopted, 0 group cells without room released
```

It was in global routing when the session ended, so it has no routed or
judged figures, and neither do its scatter runs. The plan of the kept
trial on the start is drawn in `lsu-drop-sdp-a2.png` (the array in red).

### Routed at 11.3 ns

All in the clean clone, from the files of `e54c826` and `8c00a7e` (the
legalized control, the rerun and the tool's run were started with the flow
of `e54c826`, the scatter runs with the fixed scatter edit of `8c00a7e`;
`flow/lsu/flow.sh` did not change between them). Func mode, slow corner,
sign-off's netlist and parasitics, read by the judge's timing session
(`flow/lsu/in_ps.tcl` run as the judge runs it on each run's
`judge/timing` files; for treeonly it gives the figures of its
`figures.json` to the last digit):

| run | setup TNS, ps | setup WNS, ps | failing endpoints | hold slack slow / fast, ns | slew / capacitance violations (slow) | hold buffers | integrity |
|---|---|---|---|---|---|---|---|
| treeonly, the baseline | -84,240.7 | -1,277.53 | 178 | 0.134 / 0.070 | 162 / 8 | 2,569 | - |
| rerun of treeonly | -84,240.7 | -1,277.53 | 178 | 0.134 / 0.070 | 162 / 8 | 2,569 | - |
| legalized control | -133,280.1 | -1,599.45 | 220 | 0.150 / 0.084 | 160 / 9 | 2,569 | - |
| the tool (`sdp`), array `a2` kept | -133,339.9 | -2,079.05 | 222 | 0.162 / 0.086 | 133 / 4 | 2,559 | 1.0000 |
| scatter east | -194,374.0 | -2,035.71 | 298 | 0.191 / 0.124 | 185 / 6 | 2,561 | 1.0000 |
| scatter west | -164,820.6 | -1,921.33 | 228 | 0.131 / 0.066 | 191 / 5 | 2,543 | 1.0000 |
| scatter north | -168,421.8 | -1,976.43 | 219 | 0.160 / 0.090 | 176 / 7 | 2,562 | 1.0000 |

Slew and capacitance violations are the timing session's counts, as in
`figures.json`. Hold buffers are those that the flow's repair after the clock tree
inserted (`RSZ-0032`); integrity is `sdp::integrity` on the array's 19
cells after detailed placement, global routing and the final stage. The
rerun's final DEF and netlist equal the baseline's
(`f6634dc7...9b76`, `fb9f3540...7f66`). The legalized control's start was
legalized once by the hand-off steps (`legalize_start: 45309 cells moved
and 0 mirrored in place, total 180659.302 um, largest 32.042 um`).
The rerun's row is read from sign-off's summary lines, which equal the
baseline's to the last digit. Every run passed sign-off's routing (no
router violation, no overflow) and equivalence checks. Cell area: baseline
631,930.1 um2, tool 631,492.8 um2 (-0.07%), legalized control 631,716.0,
scatter 630,977.6 to 631,449.3 um2. Hold is met at both corners on every
run; on each the worst slew is at an SRAM input (`A_BM`).

The better reference is the baseline (-84,240.7 ps), so the TNS bar is
-56,160.5 ps and the WNS bar -1,277.53 ps. The tool's run missed both: its
TNS is 49,099.2 ps worse, and its worst path, `u_sbuf.head[3]` to
`s0_wdata[22]`, passes nowhere near the array. The legalized control, which
moves every cell once and keeps no array, lost 49,039.4 ps, the same within
0.1%. The tool's result and its three shifts read -133.3 to -194.4 ns:
mean -165,239.1 ps, standard deviation 25,011 ps, a span of 61,034 ps, so
one 19-cell array cannot be told from the flow's response to any change of
the start, and the baseline lies 3.2 standard deviations above the mean of
the runs made from a changed start. Known issue 26 of the README gives the
cause seen on the first netlist: the flow repairs against its own
parasitics, which read the lookup better than sign-off, so what it leaves
failing changes from one start to the next.

Sign-off's placement check failed on the tool's run and on the three
scatter runs, and passed on the baseline, the rerun and the legalized
control:

```
FAIL  placement    2 of 3 items passed, 17 s
        fail legal: check_placement: region placement (19): _52679_, _74897_ and 17 more
```

This is OpenROAD's region check again (see "Detailed placement failed on
the kept array" below): sign-off runs `check_placement` on the final
database with the core's lower edge 43 rows under the lowest row. Called
directly on the same `6_final.odb` of the tool's run and of the east
scatter run, `check_placement -verbose` failed as stored, passed with the
core's lower edge at the lowest row (`sdp::core_begin`), and passed with
the tool's group and region taken off:

```
legal: as stored: fail: DPL-0033
legal: core edge at the lowest row: pass
legal: 1 sdp groups taken off
legal: without the tool's groups: pass
```

The flow's final stage now takes the tool's groups and regions off the
design before it writes `6_final.odb` and `6_final.def` (`da6be17`,
`sdp::release_arrays`, test `release_arrays_sram1`); these runs were made
before it, and the release run remakes them (`release-2.0.md`). At
`ab6be15` it routed the tool's run through the guarded route stage and
the new final stage: sign-off's placement check passed, and the run read
TNS -143,451.6 ps and WNS -2,076.81 ps, with 16 slew violations at the
fast corner (as on the legalized control, none on the baseline); the west
scatter run read -164,818.4 ps. That run, ended at `0331874`, judged all
of the drop's runs and made its placement bound for the first time: the
baseline's whole TNS, 84,240.7 ps, 100.0% (`release-2.0.md`). The
fast-corner slew miss is traced there to the flow's antenna diodes on the
SRAM byte-mask nets.

The rerun's judge finished (DRC passed, 3 of 3 decks, 8,150 s) and `make
lsu-noise NETLIST=drop` passed its digest check; its compare step read:

```
setup TNS func, ps                             -84240.7       -84240.7            >= -56160.5  MISS
setup WNS func, ps                              -1277.5        -1277.5             >= -1277.5  pass
placement legal                                    pass           pass                   pass  pass
DRC rules the baseline lacks                          -              0                      0  pass
func.slow.slew_violations                           162            162                 <= 162  pass
baseline treeonly, candidate rerun, noise from treeonly
```

The kit's DRC deck was still running on the other five runs when this
record was written, so they have no `figures.json` and the compare step
(`make lsu-compare NETLIST=drop A=treeonly B=sdp NOISE=rerun
CONTROL=legal-control`) was not run; their figures above come from the
timing sessions and sign-off's other checks. Picture of the tool's run's final placement:
`lsu-drop-sdp-11.3.png`.

### Fill cells failed on the kept array

The tool's run (`make lsu-tool-sdp NETLIST=drop` at `e54c826`, the
databases of `512882c` up to global routing) routed with no violation in
2 h 50 min, and then stopped in the flow's fill cell step:

```
[INFO DPL-0001] Placed 96478 filler instances.
[WARNING DPL-0008] Region placement check failed (19).
[ERROR DPL-0033] detailed placement checks failed.
```

The flow's fill cell script ends in `check_placement`, and the guard hook,
which wraps that check with the raised core edge, was sourced only ahead of
detailed placement, the clock tree and global routing. Nor was it sourced
ahead of detailed routing, whose antenna repair placed 18 and then 1 diodes
by detailed placement outside the guard. The three scatter runs stopped at
the same check. `flow/lsu/flow.sh` and `flow/vu/flow.sh` now source the
guard hook ahead of detailed routing and fill cells in a guarded run
(`PRE_DETAIL_ROUTE_TCL`, `PRE_FILLCELL_TCL`), and a guarded route stage
lists the hook once more in its inputs, so that a route made before is
made again.

So that the routed databases could be judged in this session, the fill
cell step and the final stage of the tool's run and of the three scatter
runs were finished by hand from their routed `5_2_route.odb`, with the
flow's make targets (`do-5_3_fillcell` to `do-gds`) and the guard hook
given as `PRE_FILLCELL_TCL`; the check then passed. Their detailed routing
is therefore the one with an unguarded antenna repair: `sdp::integrity`
still finds all 19 array cells on their planned sites after detailed
placement, global routing and the final stage (1.0000 each), so no array
cell moved. `make lsu-tool-sdp` and `make lsu-scatter` from the committed
files route these runs again with the guarded antenna repair, which has
not been run yet.

### Scatter runs at 11.3 ns

The first scatter runs (`make lsu-scatter-east`, `-west`, `-north
NETLIST=drop` at `e54c826`) stopped in the flow's detailed placement after
20 s with the same warning as above, for the 19 array cells:

```
shift: 1 arrays by 1 sites and 0 rows, 19 cells moved, 0 released
[WARNING DPL-0008] Region placement check failed (19).
[ERROR DPL-0033] detailed placement checks failed.
```

The shifted database held 22 boxes in the array's region, the 11 moved ones
and the 11 old ones: `odb::dbBox_destroy` does not take a box off a region,
so the scatter edit (`flow/vu/shift.tcl`) had only added boxes. It was
never used on a kept array before. The edit now makes each region again
with its moved boxes and puts its groups back with their cells and string
properties. A second fault showed on the test case: the edit kept one row
per height, so where a macro splits the rows it released cells that fit.
On the drop every array cell moved both before and after that fix, and the
shifted database is the same file (sha256 `dc36be6b...35ef` east). The test
`shift_regions_sram1` fails on the edit of `e54c826` (118 boxes for 59) and
on the edit with one row per height (all 128 cells released). The three
runs were started again with the fixed edit and passed detailed placement.

### Refusal at 11.3 ns

The first netlist's change list, made again in the same clone (`sdp: 0 of 5
trials kept`), was refused on the 11.3 ns start:

```
refuse: refused, SDP-008: build/lsu-first/runs/sdp/sdp/sdp/changes.tcl is for database 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d, this one is 56cd8a45e5a7b2e5f71542cb977a9929be0e15a91cf766c377fb871df3608e26
refuse: the database is unchanged
```

## At 10.8 ns

The start at 10.8 ns was built by `make lsu-start NETLIST=drop` in the
same clone at `403eb35`, with four threads.

| item | value |
|---|---|
| sha256 of `3_3_place_gp.odb` | `549ad2ec3b1d3cade8f4d1db61a3332a414f35cc7910ac65c16acf8e4eaf3e56` |
| design digest (`sdp::digest`) | `0e6929203d234cf3c8d13f0eec7399d6d6699d8b49b1a0463c932719ac098236` |
| cells at global placement, standard-cell area | 45,407, 537,165.8 um2, 61.3% of the core |
| slow setup WNS / TNS at placement | +107.8 / 0 ps |
| slow hold WNS / TNS at placement | -720.0 / -279,657.4 ps |

At 10.2 ns the same netlist's start read +527.3 ps: from one start to the
next the worst path at placement moved by 1.0 ns with the netlist unchanged,
since timing-driven global placement weights only the nets that it finds
critical at its own period.

### Stock runs at 10.8 ns

All five routed. Figures from sign-off's timing check, func mode, slow
corner (TNS with the output `req_ready`); hold is the worst over three
corners:

| configuration | setup WNS, ns | share of 10.8 ns | register TNS, ns | `req_ready`, ns | TNS, ns | failing endpoints | hold WNS, ns | slew / capacitance pins over, slow |
|---|---|---|---|---|---|---|---|---|
| drtantenna | -1.3742 | 12.7% | -84.72 | -0.2392 | -84.96 | 207 | +0.0898 | 14 / 5 |
| margin | -1.0097 | 9.3% | -93.22 | -0.6242 | -93.84 | 232 | +0.0730 | 24 / 8 |
| rebuffer | -1.4023 | 13.0% | -103.7 | -0.3343 | -104.0 | 235 | +0.0765 | 29 / 10 |
| default | -1.4763 | 13.7% | -114.7 | -0.3293 | -115.0 | 237 | +0.0971 | 26 / 6 |
| treeonly | -2.1398 | 19.8% | -165.7 | -0.1768 | -165.9 | 257 | +0.0822 | 183 / 5 |

```
fail setup/func/slow_1p08V_125C: -1.3742 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to s0_wdata[36]$_DFFE_PP_/D; 206 of 4398 endpoints miss, by 84.72 ns in all
fail setup/func/slow_1p08V_125C: -1.0097 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to s0_wdata[124]$_DFFE_PP_/D; 231 of 4398 endpoints miss, by 93.22 ns in all
```

The judges' other checks were stopped once timing had decided the clock, so
these runs have no `figures.json`, DRC check or routing check. The flow's
own final report (`6_corners.rpt`) read the default at -1.0 ns, against
-0.6 ns at 10.2 ns, so the loss is the flow's own and not only sign-off's
extraction. Picture of the margin run's placement: `lsu-drop-margin.png`.

Drtantenna has the best TNS and is the baseline on which the window is
judged; its WNS is 12.7% of the period, outside the window, while margin
alone lies inside (9.3%). By the rule its paths need 10.8 + 1.374 =
12.174 ns, and 12.174 / 1.075 = 11.32, so the measurement record holds
11.3 ns from `c02aeff`. Over 9.3, 10.2 and 10.8 ns the best run's WNS
stayed between -1.0 and -1.7 ns, so the window of 5% of the period is
narrower than the spread from one start to the next.

### The tool at 10.8 ns

The tool of `403eb35` with `flow/lsu/sdp.cfg` on this start:

```
sdp: 0 of 2 trials kept, 8631 datapath cells left to the placer
```

The start meets setup at placement, so the trials are judged against the
target of 10% of the period (-972.2 ps target WNS): array a1 on datapath
50 (9 bits, 934 cells, 18 of them in the array) left the target TNS
unchanged and a2 on datapath 30 (4 bits, 16 cells) worsened it by 105.2 ps.
It took 45.0 s. Its datapaths were not named by kind at this start. `make lsu-tool-none NETLIST=drop` gave the start file back
(`549ad2ec...3e56`), and the first netlist's change list was refused on this
start:

```
refuse: database digest 0e6929203d234cf3c8d13f0eec7399d6d6699d8b49b1a0463c932719ac098236
refuse: change list begins sdp::replay_header -digest 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d -version 1
refuse: refused, SDP-008: build/lsu-first/runs/sdp/sdp/sdp/changes.tcl is for database 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d, this one is 0e6929203d234cf3c8d13f0eec7399d6d6699d8b49b1a0463c932719ac098236
refuse: the database is unchanged
```

`flow/lsu/settings.sh` at `403eb35` gave the same `shared
3f1576ee3ea9825db132e2dfa338baad263af88101cbbaff7bf91646e0688e67` line for
both netlists and `606b2e30...6946` for `flow/lsu/sdp.cfg`; the parameter
sets read as before and the measurement records
`63b377dd...4951` (first) and `55f3b9b9...079` (drop, at 10.8 ns).

The tool's routed run, the rerun, the legalized control and the spread runs
at 10.8 ns were started with margin as the configuration and stopped once
drtantenna's figures showed that the window was missed; none is recorded.

## At 9.3 ns

### Start

| item | first netlist | drop |
|---|---|---|
| sha256 of `3_3_place_gp.odb` | `6b154c4b...a92e` | `1aefcdeb1808fdccd4abac0dc5b848212154b2fe5cdd978d216d25d35d3a712e` |
| design digest | `18d5af89...498d` | `7de03d4ce11451fdeab1d3749a3fc290f4c6273e16139150c87df3713a2f08a3` |
| cells after synthesis, buffers removed | 32,056 | 35,703 (44,892 with 9,189 buffers) |
| flip-flops | 3,015 | 3,843 |
| cells at global placement | 41,453 | 46,258 |
| standard-cell area, share of the core | 477,446.7 um2, 57.3% | 549,672.5 um2, 62.2% |
| slow setup WNS / TNS at placement | -145.5 / -145.5 ps | -580.0 / -7,382.7 ps |
| slow hold WNS / TNS at placement | -726.2 / -157,646.6 ps | -719.3 / -277,932.8 ps |

### Stock runs

| configuration | result |
|---|---|
| default | stopped in global routing: after two rounds of antenna repair (163, then 11 violations, 304 diodes) the incremental route failed with `GRT-0232` congestion, at the pin edges where the widened response and store data ports meet the banks |
| rebuffer | stopped the same way (`GRT-0232` after antenna repair) |
| treeonly | routed; sign-off slow setup WNS -2.085 ns, 22.4% of the period, TNS -259.2 ns over 393 endpoints and -0.456 ns at `req_ready`; 165 slew and 3 capacitance misses |
| drtantenna | default repair with antennas repaired after detailed routing only (`flow/lsu/repair/drtantenna.mk`), added since the global-route antenna repair stopped the default; routed with no DRC marker, slow setup WNS -1.654 ns (17.8%), TNS -18,148.4 ps |

```
fail setup/func/slow_1p08V_125C: -2.0849 ns (at least 0), u_sbuf.head[0]$_DFF_PN0_/Q to s0_wdata[87]$_DFFE_PP_/D; 393 of 4398 endpoints miss, by 259.2 ns in all
fail output_setup/func/slow_1p08V_125C: -0.45583 ns (at least 0), u_sbuf.young[2]$_DFF_PN0_/Q to req_ready; 1 of 261 endpoints miss, by 0.4558 ns in all
```

### The tool on the drop

The tool ran on the drop's start with the first netlist's configuration file,
unchanged, and the engine and front end of `83ba7f8`:

```
sdp: 0 of 7 trials kept, 8129 datapath cells left to the placer
run_sdp: the design is unchanged, so the result is a copy of the start database
```

Six trials worsened the target TNS (by 2.4 to 1,444.1 ps) and the seventh kept
array (datapath 44, 31 cells) was dropped at the confirmation. The run took
162.7 s.

| datapath kind | first netlist | drop |
|---|---|---|
| request store data (`s0_wdata`) | 32 lanes of 4 bits, 20 to 33 cells, `wire_longer` | 26 lanes of 8 bits, 71 cells, `wire_longer`; one lane of 8 bits tried, `trial_worsened` |
| address offset (`s0_offset`) | 12 bits, 231 cells, tried | not formed as a datapath of its own |
| alignment (`a_data`) | 28 lanes of 4 bits, `not_critical` | one lane of 6 bits, 51 cells, `wire_longer` |
| store buffer entries (`u_sbuf.data`) | two words of 8 and 7 bits, 378 and 347 cells, `shared_cell` | one word of 11 bits with mask and word, 567 cells, `wire_longer` |
| store buffer masks (`older_mask`, `b_older`) | 9 and 6 bits, `not_critical` | words of 6 to 10 bits; three tried, `trial_worsened` |
| forwarding (`r_forward_data`) | 64 bits, `not_critical` | three words of 5 and 9 bits, 906 to 974 cells, slack -574.9 ps, `shared_cell` |
| response data (`resp_data`) | 32 lanes of 4 bits, 67 to 118 cells, `not_critical` | six words of 4 to 11 bits, 198 to 314 cells, `shared_cell` |

The widened lanes show in the store data (8 bits a lane in place of 4) and
in the response data. The first netlist's column was first written with 28
store data lanes and no response data datapath; reading its report again
with the method of the 11.3 ns table below showed 32 lanes and 32 response
data lanes (structure 0), and the column was corrected. The moved
forwarding stage shows in the forwarded data, which is a candidate on the
drop (-574.9 ps at the start) and not on the first netlist.

### Refusal of the first change list

`make lsu-drop-refusal` replays the first netlist's `changes.tcl` on the
drop's start:

```
refuse: database digest 7de03d4ce11451fdeab1d3749a3fc290f4c6273e16139150c87df3713a2f08a3
refuse: change list begins sdp::replay_header -digest 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d -version 1
refuse: refused, SDP-008: build/lsu-first/runs/sdp/sdp/sdp/changes.tcl is for database 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d, this one is 7de03d4ce11451fdeab1d3749a3fc290f4c6273e16139150c87df3713a2f08a3
refuse: the database is unchanged
```

The same script on the first netlist's own start accepts the list and exits
1, which is how the check was seen to fail.

### Nothing selected

`make lsu-tool-none NETLIST=drop` gave the start file back byte for byte:

```
lsu-tool-none: the tool's database equals the start (1aefcdeb1808fdccd4abac0dc5b848212154b2fe5cdd978d216d25d35d3a712e)
```

### Settings of both netlists

`flow/lsu/settings.sh first` and `flow/lsu/settings.sh drop` print the
sha256 of the tool's configuration and of every flow file read up to the
start. Every shared file has the same digest on both; only the parameter
set and the measurement record differ:

```
59e6d104350aeb106b2c31720a1033bb8c9d7983cb9374eacfb8e7cd31422b3a  flow/lsu/first/params.mk
db29e233fbebbcf37b9de4399a40b72ef075d59f378da2dc08da1a0a499fdd93  flow/lsu/drop/params.mk
```

The tool's configuration, `flow/lsu/sdp.cfg`, reads
`606b2e3011d0a6aca651dd06384563d6b084151637fa74652c3a0b4847b06946` for both,
and the shared files sum to the same line for both netlists:

```
shared 3f1576ee3ea9825db132e2dfa338baad263af88101cbbaff7bf91646e0688e67
```

The sha256 of `flow/lsu/first/measure.mk` and `flow/lsu/drop/measure.mk`
follow the records' text, which holds each netlist's period and repair
configuration; they are given by the same script.

Both routed stock runs at 9.3 ns lie outside the window. From drtantenna,
the better of the two, the failing paths need 9.3 + 1.654 = 10.954 ns, and
10.954 / 1.075 = 10.19, so the measurement record moved to 10.2 ns. The
judge of treeonly at 9.3 ns lost its DRC check to the kernel's
out-of-memory handler; its timing stands.

## At 10.2 ns

The drop's start at 10.2 ns (sha256 `380662da5d554da34b2b567b35c74006a7187a76d1482bd7bacac1c2d5d49c4f`,
45,686 cells at global placement, slow setup WNS +527.3 ps and TNS 0 at
placement) was built with four threads in a clean clone of `5962477`, and
all five stock configurations were routed from it, side by side with the
first netlist's runs. None stopped in global routing. The figures are
sign-off's timing check (`judge/timing/report.json` and its log), func mode,
slow corner; hold is the worst over the three corners:

| configuration | setup WNS, ns | share of 10.2 ns | setup TNS, ns | failing endpoints | `req_ready`, ns | hold WNS, ns | slew and capacitance misses |
|---|---|---|---|---|---|---|---|
| default | -1.1355 | 11.1% | -119.0 | 328 | -0.3025 | +0.1014 | 1 and 1 |
| margin | -1.1321 | 11.1% | -109.6 | 299 | -0.3032 | +0.1012 | 9 and 1 |
| drtantenna | -1.1439 | 11.2% | -108.9 | 321 | -0.2451 | +0.1067 | 1 and 1 |
| rebuffer | -1.4222 | 13.9% | -147.5 | 354 | -0.2652 | +0.0941 | 1 and 1 |
| treeonly | -1.6951 | 16.6% | -183.4 | 368 | -0.2688 | +0.0967 | 224 over three corners and 0 |

```
fail setup/func/slow_1p08V_125C: -1.1355 ns (at least 0), u_sbuf.head[3]$_DFF_PN0_/Q to s0_wdata[239]$_DFFE_PP_/D; 328 of 4398 endpoints miss, by 119 ns in all
fail setup/func/slow_1p08V_125C: -1.1439 ns (at least 0), u_sbuf.head[1]$_DFF_PN0_/Q to r_forward_data[17]$_DFF_P_/D; 321 of 4398 endpoints miss, by 108.9 ns in all
```

Placement, routing and equivalence passed on all five. The DRC checks were
stopped once the timing had decided the clock, and the judges' own timing
sessions were not run, so these runs have no `figures.json`. Sign-off's
period check failed on all five against the first netlist's 9.3 ns, since
the drop was then judged against the first netlist's limits; each netlist
now has its own (`signoff/lsu-drop.limits.toml`). Picture of the default
run's placement: `lsu-drop-clock-10.2.png`.

All five lie outside the window, the best at 11.1%. The paths need more
time as the period grows, since the flow repairs less: drtantenna needed
10.954 ns at 9.3 ns and 10.2 + 1.144 = 11.344 ns at 10.2 ns, 0.433 ns more
for each ns of period. On that line, need(P) = 11.344 + 0.433 (P - 10.2),
a WNS of 7.5% of the period asks need(P) = 1.075 P, so 6.927 = 0.642 P
and P = 10.79, so 10.8 ns, with the window between 10.39 ns (10%) and
11.23 ns (5%). The measurement record holds 10.8 ns from `403eb35`.
