# lsu: the tool on the first netlist at full size

`make lsu-tool-sdp` ran sdp on the frozen start (`runs/lsu-start.md`) with
`flow/lsu/sdp.cfg`, then the baseline's repair configuration (rebuffer) with
the guard. The tool of `83ba7f8` took 107.7 s and kept no array, so it handed
the flow a copy of the start file:

```
sdp: 0 of 5 trials kept, 5861 datapath cells left to the placer
run_sdp: the design is unchanged, so the result is a copy of the start database
```

## Datapaths found

The extraction found 119 datapaths in 17 structures, with `stage_split 1`
ending each at its register words. The registers named are those of the
first bit of each datapath's words.

| structure | lanes | width | cells a lane | worst start slack | what it is | outcome |
|---|---|---|---|---|---|---|
| 1, 2 | 6 + 2 | 13, 89 | 228 to 267 | not a candidate | address index of each lane (`s0_index`) | `shared_cell` |
| 3, 4 | 3 + 1 | 12 | 211 to 231 | 50.3 ps (structure 4) | address offset (`s0_offset`) | structure 4 tried, `trial_worsened` |
| 5, 7 | 28 + 5 | 4 | 16 to 33 | 196.8 to 1,236.9 ps | store data bytes of the request stage (`s0_wdata`) | `wire_longer`, one tried |
| 6, 8, 9 | 1 each | 4 to 6 | 16 to 32 | 36.9 to 48.9 ps | store, size and sign flags of the request stage | tried, `trial_worsened` |
| 10, 11 | 28 + 1 | 4 | 16 to 22 | not a candidate | alignment of the load data (`a_data`, `a_signed`) | `not_critical` |
| 12, 13 | 1 each | 8, 7 | 378, 347 | 527.5 ps | store buffer entries' data into the lookup (`u_sbuf.data`) | `shared_cell` |
| 14, 15 | 1 each | 9, 6 | 36, 25 | not a candidate | store buffer masks (`u_sbuf.older_mask`) | `not_critical` |
| 16 | 1 | 64 | 64 | not a candidate | forwarded data register (`r_forward_data`) | `not_critical` |
| 0 | 37 | 4 | 4 to 118 | not a candidate | response data (`resp_data`, 32 lanes) and five later lane flags (`b_size`, `b_signed`, `r_size`, `r_signed`) | `not_critical` |

The SRAM words (`A_DIN`, `A_BM` and `A_DOUT` of each bank, 64 bits) were
read as words, but the crossbar's bank registers that drive them
(`u_xbar.bank_din`, `u_xbar.bank_bm`) came out as words of two bits, below
`min_width`, so no datapath reaches an SRAM. On the reduced lsu the same
registers form words of 8 to 16 bits and their datapaths are kept (`doc/guide.rst`,
Worked example on the reduced lsu); why the full netlist splits them was not
traced. The tiers of R21 and the hold reserve of R22 were therefore not
exercised on the lsu at full size. 3,607 datapath cells were left because
another datapath shares them, among them the lookup's.

## Three settings of the selection

The start meets timing at placement except at `req_ready` (-145.5 ps), so
the stock rule, which keeps a trial only where it improves a negative TNS,
has nothing to judge. Three settings were run on the start, each with the
confirmation on a scratch route:

| setting | trials | kept | result |
|---|---|---|---|
| `candidate_fraction 0.05`, TNS against zero | 5 | 0 | every trial left TNS at -102.958 ps, so none improved it |
| `setup_target_fraction 0.10`, `candidate_fraction 0.10` (the shipped configuration) | 5 | 0 | four trials worsened the target TNS by 160 to 228 ps; the array of request lane 1's store data bit 0 (datapath 31, `s0_wdata[32]`, `[40]`, `[48]`, `[56]`) gained 58.5 ps at placement and was dropped at the confirmation, where its target TNS was 5,168 ps worse on the scratch route |
| as above with `wire_share 0.5` | 8 | 0 | the 24 store data bytes in one trial lost 5,130 ps of target TNS, the lookup's two store buffer words 7,982 and 6,106 ps |

The arrays derived from global placement come out 1.02 to 2.20 times the
weighted wire of their cells at global placement, and on the lsu as on the
vu every longer array costs more on the lookup than alignment gives back.
The lookup's failing paths run from the store buffer's head pointer and
request address through the entries' comparators into the forwarding
register, across all 16 entries; their delay is in the wires between the
entries and the comparators, which global placement already keeps short.

The target was set from the start's endpoint slacks against the routed
default run's: the endpoints that fail after routing lose a median of 882 ps
from the start, and 10% of the period is 930 ps.

## Confirmation on a scratch tree

With `confirm tree` the lsu's first run with the target stopped at the
scratch tree (`CTS-0118`, no physical master for the dummy load
`sg13g2_inv_4`). With `-dont_use_dummy_load` the tree was built, and the
second pass crashed OpenROAD in `repair_design` (signal 11 in
`odb::dbModITerm::getParent`), after the first pass's tree had been undone.
Its repair counted 43,132 drivers against 42,171 in the first pass, so the
undo of the tree left objects that the design digest, which covers
instances and connections, does not see. The lsu's configuration confirms on
a scratch route.
