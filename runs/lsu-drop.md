# lsu: the netlist drop

The drop is the lsu RTL at its second parameter set (LANES 4, LANE_BITS 64,
ENTRIES 16, FWD_STAGE 2), synthesized afresh by `make lsu-start
NETLIST=drop` on the first netlist's die, macro placement, pin edges and
constraint files, at the first netlist's clock of 9.3 ns. It was built with
four threads from the files of `e2b8812` with `flow/lsu/drop/measure.mk`
added.

## Start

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

## Stock runs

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

## The tool on the drop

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
| request store data (`s0_wdata`) | 28 lanes of 4 bits, 20 cells, `wire_longer` | 26 lanes of 8 bits, 71 cells, `wire_longer`; one lane of 8 bits tried, `trial_worsened` |
| address offset (`s0_offset`) | 12 bits, 231 cells, tried | not formed as a datapath of its own |
| alignment (`a_data`) | 28 lanes of 4 bits, `not_critical` | one lane of 6 bits, 51 cells, `wire_longer` |
| store buffer entries (`u_sbuf.data`) | two words of 8 and 7 bits, 378 and 347 cells, `shared_cell` | one word of 11 bits with mask and word, 567 cells, `wire_longer` |
| store buffer masks (`older_mask`, `b_older`) | 9 and 6 bits, `not_critical` | words of 6 to 10 bits; three tried, `trial_worsened` |
| forwarding (`r_forward_data`) | 64 bits, `not_critical` | three words of 5 and 9 bits, 906 to 974 cells, slack -574.9 ps, `shared_cell` |
| response data (`resp_data`) | not formed | six words of 4 to 11 bits, 198 to 314 cells, `shared_cell` |

The widened lanes show in the store data (8 bits a lane in place of 4) and
in the response data, which forms datapaths only on the drop. The moved
forwarding stage shows in the forwarded data, which is a candidate on the
drop (-574.9 ps at the start) and not on the first netlist.

## Refusal of the first change list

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

## Nothing selected

`make lsu-tool-none NETLIST=drop` gave the start file back byte for byte:

```
lsu-tool-none: the tool's database equals the start (1aefcdeb1808fdccd4abac0dc5b848212154b2fe5cdd978d216d25d35d3a712e)
```

## Settings of both netlists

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

## Clock

Both routed stock runs lie outside the window. From drtantenna, the better
of the two, the failing paths need 9.3 + 1.654 = 10.954 ns, and
10.954 / 1.075 = 10.19, so the drop's measurement record now holds 10.2 ns.
The drop's start, stock runs, rerun, legalized control and the tool's routed
run at that clock are not made. The judge of treeonly lost its DRC check to
the kernel's out-of-memory handler; its timing stands.
