# sdp tests

The tests are written from the specification (`doc/spec.rst`) and the design
review findings, not from the code. They run under CTest from the project's
CMake build, so `make test` or `ctest --test-dir build/cmake -j8` runs them
all. Each test is a Tcl script run by `tclsh` or by `openroad -no_init -exit`,
or a short bash script. A test prints one `FAIL:` line for every check that
fails and exits non-zero; a check that cannot run (a missing tool, file,
record or report line) fails the same way.

## Inputs

Small cases are written for the project in `tests/cases/`. The RTL in
`tests/cases/rtl/` is synthesized by Yosys (`cases/synth.tcl`) for the ASAP7
RVT cells and placed by OpenROAD (`cases/place.tcl`): floorplan, tracks, taps
as the platform's tap script places them, power grid, pins and global
placement. `cases/cases.tcl` gives each case its parameters, clock period, die
and macros. Registers keep the names that synthesis gives them (`a_q[3]$_DFF_P_`),
which the tests use as ground truth and the tool must not use.

| case | contents | used for |
|---|---|---|
| adder | 16-bit registered ripple adder | extraction |
| mult16 | 16 by 16 registered multiplier | extraction, partial-product columns |
| mac8 | 8 by 8 multiply-accumulate, product kept as a net | extraction of the product order |
| macpipe | 8 by 8 multiply-accumulate in three register stages: operands, 16-bit product, 20-bit accumulator with an enable | stage split |
| muxtree | eight-word delay line into an eight-way mux | extraction, select nets |
| regfile32 | 32 entries of 32 bits, one read port, adder write data | register-file words |
| regfile2p | 8 entries of 16 bits, two read ports | register-file datapath |
| lanes4, lanes4_drop | one scalar operand added in four lanes, 8 bits with the default ABC script and 10 bits with an area script | broadcast boundary, netlist drop, renaming |
| accumulators | eight 8-bit accumulators with one enable | one word per lane |
| sram1, sram2 | read data of one or two fakeram7_256x32 through an XOR to registers; in sram2 the left SRAM is turned 180 degrees | arrays aligned to SRAM pins, mirrored lanes, runs |
| select | 8 by 8 multiplier beside a 32-entry register-file read whose select nets break slew limits | selection on repaired timing |
| adder_ihp | adder for IHP SG13G2 with a 3.8 ns clock | a whole run on IHP that keeps its array |
| lanes4_ihp | lanes4 for IHP SG13G2 with a 2.4 ns clock | a whole run on IHP with cells left to the placer, extraction on IHP |
| adder_cin, adder_cinport, adder_cinport_en | the adder with a carry-in from a register, or straight from its port, and with its port and every register loaded under one enable | sum bit 0 beside a carry-in |
| decode_adders | an operand decoded four ways feeds an 8-bit and a 6-bit adder | a register word that bounds cones of different widths |
| two_files | an 8-entry and a 4-entry store of 16 bits written from one word, each with its own read port and one shared read multiplexer | two stores in one register-file datapath |
| lanes_read, lanes_read_scalar | three 8-bit adder lanes whose results one register selects, with operands of their own or one scalar operand | owner of a cell that reads several lanes, lanes that are no register file |
| lanes3, lanes6_area | the lanes block with three lanes of 8 bits, and six lanes of 12 bits with the area script | lane counts other than four and eight |
| accumulators6_area, mac6_area, regfile2p_area | accumulators (six lanes of 10 bits), mac (6 by 6) and a two-port register file (8 entries of 12 bits), each with the area script | enable search, arithmetic words and entry words off the cases that their limits were chosen on |

The cases named `_ihp` are synthesized for the IHP SG13G2 standard cells
instead, from the platform's slow-corner Liberty where it lies and without the
platform's don't-use cells. Every usable IHP flop has a reset, so synthesis ties
the reset pins to one tie-high cell. They are placed with the platform's own
track, tap and power-grid scripts. IHP has no tap cells, so its tap script only
cuts the rows. The core is inset from the die by the platform's core margin of
17.5 um, which the core ring of its power grid needs, and the SDC is written in
ns, the time unit of the kit's Liberty.

The site-model tests on stock floorplans run the flow's own `make floorplan`
on the block in `cases/orfs/` (`cases/orfs_floorplan.sh`) for ASAP7 and IHP
SG13G2. The engine unit tests build their snapshots in Tcl
(`lib/snapshot.tcl`), taking cell geometry from the kit LEF and Liberty from
the kit. No file is taken from elsewhere, so `tests/fixtures/` is empty.

The array tests on mult16 (`array_*_mult16`) plan six variants of the snapshot
that `sdp::extract` writes for the placed case. In the first the cells are as
placed, and in the second they are spread 2.5 times along the rows about their
centroid. In the third every movable cell is moved to the row that holds its
centre, and filler buffers (BUFx2) are added until each 40-site window of a
row is 55% covered. The fourth moves all of these up by half a row (135
units), and the fifth keeps the cells as placed with the same fillers 100
units up. The sixth has the cells on the rows and a fill of 95%. Every cell
moved off the rows lies across two rows, so the local density must not change
between the third, fourth and fifth. `engine_shared_cells` writes two
eight-bit adder lanes of one structure by hand, with an operand word that
bounds both, a decode of its top bits that both lanes hold, and two gates of
high operand bits that only one lane holds, among buffers that cover half of
every row.

The derived-array tests (`engine_derived_*`, `engine_session`,
`engine_wire_longer`) write their snapshots by hand on ASAP7 rows, with lanes
of registers, NAND gates and a ripple chain, or SRAM read lanes of a key
register, an XOR and a result register. Each test checks its own premise
where one is needed (the refused lane's derived wire is over 10% longer than
global placement, the mirror image of the first lane meets the blocking macro
or a tap, the cut separates two bands over the lane's sites). The wire figures
are recomputed by the test from the snapshot with the weights of the
specification. `engine_derive` compares `assignOrdered` with an exhaustive
search over every ordered placement of the slices.

## Running

Fixtures (`fixture_*`) unpack Liberty for Yosys, build the small cases and run
the stock floorplans into the CMake binary folder, and the tests that need
them declare so. With `ctest -j8` the whole suite took 92 s at commit 6cf98dd
on the 15-core build machine. The slowest tests are `fixture_floorplan_asap7`
(about 40 s), `extract_rename_*` (30 to 60 s, two OpenROAD sessions each) and
the full runs (`run_sram1`, `place_*`, `select_repair_*`, `errors_fail_*`),
each a complete `sdp::run` of 10 to 30 s.
The `array_*_mult16` tests took about 25 s each at commit b519d8e, one
`sdp::extract` and six engine plans.

Labels: `unit` (engine and verdict procedures alone), `extraction`,
`frontend` (commands in OpenROAD), `flow` (stock floorplans) and `fixture`.

An extraction test that finds `SDP_STAGE_SPLIT` in its environment adds
`param stage_split` with that value to its configuration and `_split` to its
name, so one script serves both settings.

The configurations that the tests write name the kit's wire RC script in an
`rc` statement, and every OpenROAD test loads its database in a fresh
process, because the front end refuses a session that already has timing
scenes.

## Seeing a check fail

Each test was run against the bad inputs listed in its row below and seen to
fail. A check that no listed input reaches was not exercised on its own. For the engine
and for everything downstream of it, `lib/mutate_engine.sh` stands in for the
engine: it runs the engine named by `SDP_REAL_ENGINE` and applies the sed
expression in `SDP_MUTATION` to its output, which the front end then reads as
well. For example, this turns every N row into FS and must fail:

```sh
SDP_REAL_ENGINE=build/cmake/engine/sdp-engine SDP_ENGINE=tests/lib/mutate_engine.sh \
SDP_MUTATION='s/^(srow \S+ \S+ \S+) N /\1 FS /' SDP_TEST_WORK=/tmp/work \
tclsh tests/engine/sites_rules.tcl
```

With `SDP_MUTATION_IF` set to an extended regular expression, only the output
for a snapshot that matches it is altered, so that a mutation reaches the plans
of one setting (`^param wire_guard 1$`) or of one hand-written case
(`^design open_1$`) alone.
A session (`sdp-engine session`, which `sdp::run` uses) is altered line by
line as the engine answers.

The displaced-cell tests need a plan that the engine does not make, so
`lib/conflict_engine.tcl` stands in for it: it runs the engine named by
`SDP_REAL_ENGINE` and replaces the arrays and trials of its plan with two
hand-made columns of eight cells, one from each of two datapaths. Array A is
placed on the far side of the core from the first cell of its datapath, and
array B over that cell's global placement, so that B's trial displaces it.
`SDP_CONFLICT_ORDER` (`array_first` or `displace_first`) sets which trial runs
first. The tests run on the case's constraints with the clock ten times slower,
so that both trials are kept on timing.
For `sdp::run` it serves that plan over the session protocol
(`lib/plan_session.tcl`): the prologue, then one trial for each `next`. An
undone trial keeps its places there, unlike in the engine.

Tests were run against the front end of an earlier commit by pointing
`SDP_REPO` at a folder that holds that commit's `tcl/` (`git archive COMMIT
tcl | tar -x -C FOLDER`).

The array tests were also run against the engines of two earlier commits,
each built from `git archive COMMIT engine CMakeLists.txt` in a folder of its
own and named by `SDP_ENGINE`: commit 64d63a2, before free arrays were sized
to their contents, and commit 4fe531f, which counted a cell that lies across
two rows in both.

Checks on the database and on the run's own files were seen to fail by
running a copy of the test with one line added that spoils the state (a
region left behind, a cell moved, an output file edited), as listed below.

## Tests

| test | checks | covers | seen to fail by |
|---|---|---|---|
| engine_sites_rules | rows, N and FS parity, one band over 72 rows with ASAP7-like taps, tap, endcap, fixed and partial-blockage masks, keep-outs by the geometric rule at ten vias, bands cut at a macro halo and a full-height blockage, SDP-003, SDP-004, SDP-009, SDP-011, SDP-013, order independence | site model, R6, R7, case 6 | engine output altered: row orientation, band rows and extent, each mask reason removed, model, missing `end`; a wrapper that rewrote the error codes |
| engine_plan_rules | plan cells on sites of rows, legal orientation for row and symmetry, off taps and via keep-outs, free of one another, padding free, array in its band, cells under arrays displaced, plan repeats the site records, two lanes of one structure, a TNS share of zero for every candidate of a design that meets timing | array placement | plan altered: cell off its site, FS in an N row, cell on a tap, pin on a via, extra overlapping cell, array box out of its band, displaced records removed; the site records were missing from early plans; the zero-TNS case fails on planted fault F3, which divides by a zero TNS |
| engine_wire_guard | each hand-written case with `wire_guard` 0 and 1. A four-bit free lane whose cells lie in six small pockets of a region full of hard blockages gets an array beyond the blockages without the guard, and with it no array, every slice cell left as `no_fit` with a band width as its figure and every shared cell left too. The same cells in an open region keep the same array with the guard. A 32-bit lane on the read pins of a fakeram7_256x32 keeps the same array beside its pins with the guard when its cells lie scattered over the core, and is planned as a free array, most of its cells off their pin rows, when its cells lie beside their ports at the far edge. The premise of each case is checked on the test's own half-perimeter length of the signal nets (pin centres): no pocket holds the padded lane, right of the blockages the port nets alone are more than twice the wire at global placement, the open and spread arrays are below 0.8 and the ports-layout array beside the pins above 1.25 times it | array placement, wire guard | a copy whose guarded snapshots said `wire_guard 0` (42 failures, among them the full-region lane in an array and the ports-layout lane beside its pins); plans of `wire_guard 1` altered: lane arrays removed, a cell or an array box moved, a left record added for a kept cell; the `no_fit` figure set to 9999; `no_fit` and `shared_cell` renamed; the `shared_cell` records removed; slice records removed; an extra field; in the unguarded plans the full-region array removed or its box moved into the blockages, and a cell moved off its pin row; copies that break a premise: blockages only to site 100, a pocket of 23 rows, every cell in one pocket (the open array then longer, and the lane left by the guard), the spread cells placed as in the ports layout, `search_sites 400` for the anchored lanes (the array beside the pins then 1.23 times the wire); a copy that read no pin shapes |
| engine_shared_cells | every shared cell of one datapath that has cells of its lane's array on its nets joins that array with its padding inside the box, no more than 10 um from the centroid of those cells and no more than its own diagonal further than the nearest site still free; the centroid is taken with and without the shared cells that joined the array before it, since the order is not given; a shared cell that was left had no free site within reach; the decode that both lanes hold joins no array and is left as `shared_cell`; at least one cell of each kind; displaced cells as in array_displaced_mult16 | array placement (shared cells) | the engine of commit 64d63a2 (all six private shared cells left although free sites lie 0.1 to 1.8 um from their centroids, and displaced cells outside the boxes); plan altered: t0 moved 20 um, t0 in the other lane's array, t0's cell record removed, the decode placed in an array, the decode's left records removed, a displaced cell put on an array cell and on another displaced cell |
| engine_derive | `assignOrdered` against an exhaustive search on 28,462 cases of up to six slices on fourteen tracks, 17,307 of them infeasible: feasibility, least cost, earliest starts among equal totals (quarter-unit costs, so that ties are exact), and an answer that is itself an ordered assignment with its claimed cost. Every span table of two slices on three tracks with spans 0 to 2 is taken in full, and a slice of span two holds its tracks from the next | R16 | copies of `derive.cpp` built with the test that took the last of equal totals, let a span run one track past the end, let the next slice start one track after the last start, and treated one slice as no slice |
| engine_derived_channel | eight slices of 124 and 180 cells in a channel of 185 sites between hard blockages, a tap in every row: every slice cell in the array, legal and off taps and blockages, padding free, each slice on a consecutive run of rows at least as long as its padded width needs at 183 usable sites a row and at most one longer, each slice above the one before, part records whole, a 180-cell slice on five rows or more | R16 | engine output altered: tree cells of bit 1 put on another row (orientation and overlaps), part 0 cut to bits 0 to 6, a cell of bit 0 put on the first row of bit 1 (a gap in bit 0, eight rows, bit 1 not above bit 0) |
| engine_derived_fold | an eight-bit lane below and above a fakeram7_64x28 whose halo cuts rows 36 to 65 over the lane's sites: one array of two parts, part 0 in the band below and part 1 in the band above, each part inside its band and off the macro and its halo, bits 0 to 7 over the parts in order without gap, every cell inside its part with its padding, the array record naming the band of part 0 and the union of the part boxes, bit order running up the rows across the fold | array placement (folding) | engine output altered: part 1 given band 0, the array given band 3, cells of bit 5 put on a row of bit 0, part 0 ending at bit 2 |
| engine_derived_strips | a free 16-bit lane packed four bits to a row pair at global placement, the columns running right to left in every other pair, with `wire_share 0`, which refuses whole rows (1.07 times the global wire): one array in strips (axis `sites`), legal and padding free, parts whole, every row that holds several slices holding them side by side in bit order, no bit starting below the bit before it, and each bit that starts a new strip within a quarter of the array's width of where the bit before it ended | array placement (strips) | fails on the engine of commit ae7c4bb (no array, whole rows refused as `wire_longer`); engine output altered: the cells of bits 1 and 2 swapped along their rows, bits 4 to 15 mirrored along the row (raster order, 7.2 um from bit 3), a cell of bit 2 put on a cell of bit 1 |
| engine_derived_mirror | two 32-bit SRAM read lanes of one structure whose fakeram7_256x32 and cells are mirror images, with the kit's tap pattern (every 50 um, offset 25 um in FS rows). `vertical`: lane 1 is `mirror y`, every cell FN or S, each slice on the rows of lane 0's slice. `blocked`: a fakeram7_256x34 5 um right of lane 1's SRAM under the image of lane 0's array, lane 1 in that channel: lane 1 not mirrored about a vertical line and no cell FN or S. `row`: SRAMs N and FS about a row boundary, lane 1 `mirror x` on the image rows with no cell FN or S. In all three both lanes legal, off taps and macros, padding free, parts whole, lane 0 `mirror none` | R6, R15 | engine output altered: `mirror y` written as none, FN cells of lane 1 written N, `mirror none` written y in `blocked`, `mirror x` written none in `row`, a cell of lane 0 moved out of its part |
| engine_derived_pins | the three layouts of engine_derived_mirror: every array cell's centre within one row of its own SRAM pin, in both lanes | R12 | failed on the engine working tree before commit 8637217 (three cells of bit 7 at 0.381 um, a tie between two rows of equal cost); engine output altered: a cell of bit 7 moved two rows up |
| engine_derived_packed | a free 16 by 12 partial-product plane with `packed_shape 1`: a NAND2 and a NOR2 for every operand pair, a NAND2 tree for every column, 27 bits of 6 to 50 cells (850 in all) placed pair by pair on tiles of a block, so that 20 rows or more hold four bits or more and the padded cells cover 0.54 of the box that holds 90% of their centres, with a tap in every row and a hard blockage 8 sites wide that cuts the plane into two bands. The lane gets one array of axis `packed` and mirror `none` that holds every slice cell, named by a trial, legal, padding free and in the orientation of each row. For one factor f of 1, 0.9, 0.8 and 0.7, every cell lies within 12 rows and 600 sites of its target (its centre pulled towards the median centre by f, the lower-left corner snapped to the nearest row and site), and no site left free by the other cells, their padding, the taps and the blockage, with room for the cell and its padding in one run of unmasked sites, is nearer that target in x plus y by more than (1 - f) times the gap between the two middle values plus 2 dbu. There is one part per band that holds cells (both bands), in order of the lowest bit, each giving the lowest and highest bit of its own cells, inside its band and the array box, with every cell and its padding inside it. The wire record is below the global figure and within 1.10 of it, and both figures are within 0.1% of the test's own count. By default and with `packed_shape 0` no array has axis `packed`, the global figure is the same and the derived one longer (whole tracks, 4846.4 against 4624.7 um, global 4782.5 um). A 32-bit read lane of a fakeram7_256x32 whose cells are spread over the rows of its pins gets axis `rows` with `packed_shape 1`. Whole tracks win there by far (0.56 of the global wire), so only the written axis is tested | array placement (packed shape) | fails on the first engine with the packed shape, whose search looked only at the first site of every further row once a site was found: at best 40 cells lie off the free site nearest their snapped target, at f = 0.7, among them `pn_8_6` two sites from a free target site; engine output altered: a cell put on another cell, a cell of row 50 put on the lowest row (outside 12 rows of its target), a cell moved one site onto a padding, the axis written `rows`, part 1 cut to bits 0 to 20, part 1 given band 0, part 1 removed, the derived figure raised above the global one, the array box cut short of part 1, a cell turned FN, a cell record removed, and axis `packed` written for the SRAM lane and in the plans of the default and of `packed_shape 0` |
| engine_session | two structures over the same rows (eight bits failing by 80 ps, six bits by 40 ps, `wire_share 1`), driven line by line over a pipe: prologue up to `ready`, every answer ending `end`, `ok` for each decision, `done` at the end, trial ids 1 and 2, no array id used twice; with the first trial kept the second takes none of its cells, padding or displaced sites, with it undone the second takes some, and then equals the six-bit lane planned alone (first lane not critical) but for ids; all answers legal on their own and together; `plan` equals the keep session line for line; `keep` or `undo` before any trial, after a decision and after `done`, `next` while a trial is pending, an unknown command and `NEXT` each give one line `error SDP-007: message` as the last output, the same message on standard error and status 2; a truncated snapshot and one with an unknown record give SDP-011, a missing one an error code; a blank line is ignored and `quit` exits 0 | engine session, displaced cells | failed on the engine working tree before commit 8637217 (the second kept trial's padding over a cell of the first); engine output altered: `ok` renamed, the colon after the error code removed, the second trial numbered 1, the second trial naming array a1, `ready` renamed (the prologue times out) |
| engine_wire_longer | an eight-bit lane beside ports in the order 4 5 6 7 0 1 2 3, 24 rows apart: at the default `wire_share` the lane has a `wire` record, no array and no trial, its global figure equals the test's own weighted wire, the derived figure exceeds it by more than 10%, and every slice cell is left as `wire_longer` with the ratio to 3 decimals; with a share above the ratio the same figures, one legal array, the derived figure equal to the test's own weighted wire on that array, and no cell left as `wire_longer` | wire figures, `wire_longer` | engine output altered: `wire_longer` written `no_fit`, the global figure changed, the figure of every left cell set to 1.2 |
| judge_rules | sdp::judge_trial and sdp::judge_final on figure dictionaries | R3, R4 | a stand-in with 1 ps of WNS tolerance and one without the reserve rule |
| lsu_judge_redo | `make lsu-judge` with a stub judge on a run made of placeholder files: a judged run is not judged again while its stamp is current; a check whose sign-off log says `exited with -9` leaves no verdict, the call fails and the next one runs that check alone again (`JUDGE_REDO`); `REDO` on a run without a current stamp is refused | R20 (lsu sign-off) | the `flow/lsu/lsu.mk` of commit 832d19d (6 of its 9 steps) |
| dout_load | `flow/lsu/dout_load.tcl` on a small IHP SG13G2 case with one SRAM whose read data bit drives three buffers, near and about 1.3 mm away, with estimated and extracted parasitics: the worst `A_DOUT` load and the count over 0.064 pF at the slow and fast corners, equal to sign-off's own capacitance figure on the routed copy; an error and no figures with no SRAM, no read data bit read, no SPEF, a SPEF without the pin's net, or no Liberty for the cells or the SRAM | lsu sign-off, SRAM read data limit | copies of the check with a 0.6 pF limit, with the pin's own capacitance in place of the load, and each with one of its input checks removed |
| judge_counts | `flow/judge/timing.tcl` on the far parasitics of the dout_load case, with the `A_DOUT` limit taken out of a copy of the SRAM's Liberty: a design capacitance limit 0.5 fF below the load of `A_DOUT[0]` gives `capacitance_violations` 1 with that pin alone marked VIOLATED in the listing (OpenSTA's own count, printed beside it, gives 0), 0.5 fF above gives 0 and 2 fF below gives 1; an error naming the limit and no count when no pin has a slew or capacitance limit, or no pin a capacitance limit, and a failure with no SPEF | judged counts | copies of the timing session that write `sta::max_capacitance_violation_count` as the capacitance count, with and without the listing, and one without its error for a listing with no checked pin |
| lsu_judge_loads | `make lsu-judge` with the real judge and load check and stubs for sign-off and the timing sessions: the far load fails the judge with its figures written, the stamp marked missed and the run failing again while up to date; near loads pass; a SPEF without the read data net leaves no verdict and no stamp | lsu sign-off, SRAM read data limit | the `flow/judge/judge.tcl` and `flow/lsu/lsu.mk` of commit 8b638bf, a judge without its status 3, and an lsu-judge that writes no missed stamp |
| sites_stock_asap7, sites_stock_ihp | the site model of a stock floorplan against the database: rows, parity, grid, one band over every row, taps where they stand and none on IHP, every power via that meets a row inside a via record, keep-outs by the rule | site model, R6 | tap masks removed (ASAP7), a tap mask added (IHP), band rows cut short, grid changed, a keep-out mask added, a via record deleted from the snapshot |
| extract_adder | sum word in order, operands as words, every slice cell in the lowest bit of its datapath that its cone reaches | extraction | two sum bits swapped; slice bits moved; the design moved during sdp::extract; extraction.txt edited |
| extract_mult16 | product word in order, slice cells by their cones, every partial product whose cone starts at its weight in that column | extraction | slice bits moved |
| extract_muxtree | delay-line and output words, select nets as select controls and never data, mux cells in their bit | extraction | select controls removed |
| extract_regfile32 | 32 entry words of 32 bits in order, one register-file datapath, an enable control, data nets never control | R5 | failed on the engine before commit b4f1c68 (entries split into 20, 7 and 5 bits) |
| extract_regfile2p | entry words members of one datapath with both read multiplexers, never boundaries | case 2 | failed on the engine before commit b4f1c68 |
| extract_lanes4 | four lane datapaths of one structure, the scalar word a boundary of each | R1 | one lane moved to another structure; the scalar word made a member |
| extract_accumulators | eight accumulator words, none mixing lanes, each in a lane datapath of its own, all of one structure with distinct lane numbers | case 3 | failed on the engine before commit b4f1c68 (6 and 2 bits per lane); on accumulators6_area, one lane moved to another structure and two lanes given one lane number |
| extract_mac8 | product word in order from the following adder, partial products in their columns | case 4 | failed on the engine before it wrote arithmetic words (no product word) |
| extract_macpipe | by default the operand, product and accumulator words are members of one datapath. With `stage_split 1` the product and accumulator are in different datapaths, the product bounds the accumulator's datapath, and the operands bound the product's datapath and are not its members. Every multiplier cell (one that feeds only the product register) is in the product's datapath and none is a slice or shared cell of the accumulator's. Every adder cell (one between the product register and the accumulator alone) is in the accumulator's datapath and none is a slice of the product's. No logic cell of either has a stage above its logic depth from the nearest registers. Both snapshots carry `param stage_split`, 0 by default. The cells that the datapaths of the two runs cover are printed and not compared, because the specification does not promise that the split keeps them all | stage split | a copy whose split run used the default configuration (eight failures, among them 270 multiplier cells in the accumulator's datapath and 81 adder cells as product slices); a copy whose default run used `stage_split 1`; the front end of commit 9c87b02, which knows no `stage_split`; a front end that leaves the setting out of the snapshot; engine output altered: shared records removed, slices of the accumulator's datapath removed, its stages set to 99, its product boundary renamed; a copy that took the accumulator for an operand (no multiplier cell found) |
| extract_regfile32_split | extract_regfile32 with `stage_split 1`, whose entries must still form one datapath, and the snapshot must carry the setting | stage split | a member record of one entry word moved to another datapath; a front end that leaves the setting out of the snapshot |
| extract_rename_lanes4, extract_rename_mac8 | same controls, words and datapaths after renaming every instance and net, shuffling components and nets and moving cells by one to three sites | R10 | the first slice record dropped, which differs between the two orders |
| extract_netlist_drop_lanes4, extract_netlist_drop_lanes4_drop | register words against the RTL buses for two syntheses of different width and ABC script, the lanes of one structure with distinct lane numbers | R10 | two result bits swapped; a wrong width expected |
| extract_adder_cin, extract_adder_cinport, extract_adder_cinport_en, extract_adder_ihp | extract_adder on the adder with a carry-in register, with a carry-in port, with the port and one enable on every register, and on IHP SG13G2 | extraction | extract_adder_cinport failed on the engine of commit 8c13ab4 (a 15-bit sum word without bit 0) and extract_adder_cinport_en on the engine of commit 0f00fb7 (one 48-bit word of both operands and the sum); bit 0 of the sum word dropped (adder_cin, adder_ihp) |
| extract_decode_adders, extract_decode_adders_split | the wide and narrow sums in order, each in a datapath of its own with its width, the decoded operand a boundary of both and a member of neither, slice cells by their cones | extraction | the default run failed on the engine of commit 8c13ab4 (one datapath of width 8 holding the operand); the operand made a member of both (split) |
| extract_two_files, extract_two_files_split | the entry words of both stores in order and members of one datapath, never boundaries by default (with the split the write-data stage ends at the entries, which bound it), and every bit of the shared read register fed by a slice cell of that datapath | extraction | an entry word turned from member to boundary; the program store moved to a datapath of its own; the datapath's slice records removed |
| extract_lanes_read, extract_lanes_read_scalar | three lanes of one structure with distinct lane numbers and width 8, the scalar operand a boundary of each; every cell before the read register that reads the results of two or more lanes is a shared cell of each of those lanes and a slice of none | extraction | extract_lanes_read failed on the engine of commit 8c13ab4 (the read cells of three lanes were slices of the last lane); extract_lanes_read_scalar failed on the engine of commit c0ae73a (one 24-bit register file of the three lanes) |
| extract_netlist_drop_lanes3, _lanes6_area, _lanes4_ihp | extract_netlist_drop on three lanes, on six lanes of 12 bits with the area script, and on IHP SG13G2 | R10, limits | one lane moved to another structure |
| extract_accumulators6_area, extract_mac6_area, extract_regfile2p_area | extract_accumulators, extract_mac8 and extract_regfile2p on the area script and other widths | limits | extract_mac6_area failed on the engine of commit 8c13ab4 (an 11-bit product word without bit 0); two product bits swapped; an entry word turned from member to boundary |
| place_sram1, place_sram2 | anchor words in pin order, bits up the rows at two rows per bit, every cell within one row of its pin, cells read from the SRAM in order of logic level away from it, arrays in a band, read lanes of one structure with different mirrors, planned cells legal and off keep-outs, placed cells legal after the run | R6, R12, case 5, case 6 | slice bits of one bit moved to bit 30; pitch changed; mirrors made equal; a placed cell moved by 1 dbu; failed on the engine while it staged the read flop before its XOR |
| array_cluster_mult16 | every array whose rows are not in bit order is a cluster, whose rows hold equal padded widths to within its widest padded cell, follow the global-placement y of their cells, and hold their cells in global-placement x order (a pair counts as reversed only when both its left edges and its centres are); at least one cluster among the six variants | array placement (cluster) | the engine of commit 64d63a2 (stacked bit grids only, no cluster); plan altered: two cells of a row swapped, a cell of the bottom row put in the top row, the bottom row moved onto the next |
| array_density_mult16 | in every cluster the padded width of the lane's cells over the free sites of the box lies between 0.4 and 0.9, and the box is square, each to within rounding to whole rows and sites; the variants half a row up and with the fill 100 units up are as high as the one on the rows, to within a row, and the 95% fill is lower; the plan has one band | array placement (local density) | the engine of commit 4fe531f (57 rows half a row up and with the fill moved, 67 on the rows); the engine of commit 64d63a2 (no cluster); plan altered: the 95% box made 84 rows and 40 rows high, a second band. Fails at commit b519d8e: every box is 6 to 28% wider than square, so the as-placed and spread boxes hold their padded width at 0.379 and 0.375 |
| array_displaced_mult16 | displaced cells take no array cell, padding, masked site or other displaced cell, and a displaced cell placed on a row inside an array box, whose own row in the box keeps a free site nearer than the box edge, lands inside the box; at least one such cell | displaced cells | the engine of commit 64d63a2 (cells placed around the box); plan altered: a displaced cell put on an array cell, one moved out of the box |
| select_repair_1, select_repair_0 | with scratch repair the multiplier array is kept and no multiplier cell is left as trial_worsened; both runs end with the start's instances and connections. Both run the grid method with no confirmation, since derived arrays leave this multiplier as `wire_longer` (1.570) and the confirmation drops the grid array | case 1, SDP-012 | the scratch-repair assertions applied to the run without it; a buffer added after the run |
| errors_no_rows, _unplaced, _two_heights, _hybrid, _no_liberty, _bad_sdc, _timed_session, _sdp_groups, _out_dir | each error code, database dump equal to the start, report.txt with the error and no other output | SDP-001 to SDP-005, SDP-013, SDP-014, R9 | a region created after the error; an sdp.def written after the error |
| errors_config | seventeen kinds of bad configuration give SDP-006 with file and line, `stage_split 2`, `stage_split x`, `wire_guard 2` and `wire_guard x` among them; `stage_split 1` is accepted by sdp::extract and reaches the snapshot; the snapshot carries `param wire_guard 0` by default and `param wire_guard 1` when it is set | SDP-006 | a valid configuration among the broken ones (also `wire_guard 1` in place of `wire_guard 2`); wrong file and line expected; front ends that check `stage_split` as a string from 0 to z (both accepted) and from x to x (x accepted); the front end of commit 9c87b02 (SDP-006 on `stage_split 1` and on `wire_guard 1`); a front end that leaves the setting out of the snapshot, and one that leaves out `wire_guard`; a front end that accepts `wire_guard 2` (the engine then stops with SDP-011) |
| errors_fail_snapshot, _engine, _trial, _region, _outputs | `::sdp::fail_at` at each step, database dump equal to the start, regions and groups included | R9 | a region created after the error; with no array kept the region step never came |
| confirm_sram1 | sram1 with a `route` file that gives M4 and M5 a hundred times the kit's resistance: with `confirm none` (in a process of its own) the read lane's array is kept; with `confirm route` every cell of that array is left as `dropped_confirm` with a nonzero figure, report.txt counts them and gives `dropped_confirm` as the array's outcome, the database equals the start, no sdp group is left and changes.tcl holds only its header | R17, confirmation | the front end of commit 7fb6769 (SDP-006 on `confirm`); a front end that never drops at the confirmation; one that writes `dropped_final` for it |
| wire_report_sram1 | sram1 with `wire_share 0`: the snapshot carries the setting; for every `wire` record report.txt has a line with the datapath, both figures and their ratio; a lane whose derived figure exceeds the global one has no array and its slice cells are in left.tsv as `wire_longer` with the ratio, and report.txt counts them; a lane within it has its array | wire figures, `wire_longer` | the front end of commit 7fb6769 (SDP-006 on `wire_share`); engine output altered: `wire_longer` written `no_fit`, the derived figure changed. It failed at commit 9e86ca9, where the write lane's ratio of 1.0003 was written as the figure `1` |
| sram_derived_sram1, sram_derived_sram2 | the SRAM cases with the default derived arrays and every SRAM datapath a candidate: each read datapath (rd_out a member) has one array, every array cell's centre within one row of its own pin, parts in their bands and holding the bits in order, lanes mirrored only between SRAMs that are mirror images (sram2's R0 and R180 are not, so both `mirror none`), planned cells legal and off the via keep-outs, placed cells legal after the run. The horizontal gap between each array and its pins is printed, not checked, since the specification bounds only the rows | R12, R15 | engine output altered: the cells of a1 on its lowest row moved 20 rows up (5.475 um from their pins), the cells of a3 on one row moved to another (orientation and overlap). Fails on sram2 at commit 0ab84fe: the read logic of both lanes is one unanchored 64-bit datapath, so the read-data datapaths hold only shared cells and have no array. At commit 47e308d it failed with bit 0 of the turned SRAM's lane 5.715 um and of the other lane 3.435 um from their pins; it passes from commit ae7c4bb |
| run_sram1 | a full run that keeps at least one array; its result serves replay, outputs, region rules and buffer adoption | | the engine's trial records removed |
| replay_sram1 | refusal with SDP-008 on a database moved by one site and on files that are not change lists, nothing changed; replay on the start equals the run, properties included | replay | the one-site move left out; a change list edited |
| guard_array_sram1 | its own run of sram1 with `padding_fraction 0.5`, then three array cells resized: one a size up that its own run holds, one past its own run but within the longest free run of the region, one to the widest master of its family, which no run holds; and a buffer on a fourth cell's net. The guard locks the unresized cells, keeps the first resized cell and the buffer in the group on free runs, moves the second to the nearest free run that holds it, clear of every group cell, and releases the third from the group; detailed placement inside the guard ends without error, locked cells stay put, the three group cells end inside the region and the released one off every box, `check_placement` passes, `sdp::integrity` still counts the released cell and it has left its site; with the buffer taken out of the group and the region turned into a fence (`setRegionType EXCLUSIVE`) the guard adopts it again. The test checks each premise against the region's free runs. The wider padding is needed because under the default padding of sram1 no cell can outgrow its own run and still fit another | R2 | the front end of commit ae7c4bb (one box per part) fails its premises, since every run then holds every size; a guard that keeps a cell that no run holds fails with DPL-0017 in detailed placement; a guard that does not move a resized cell to its run, one that puts it four sites left of that run, and an integrity that leaves out released cells, fail one check each; earlier forms of the test failed on the front end of commit 8c13ab4, which adopted buffers into fenced regions only, and on copies that took the buffer out of the group inside the guard, set a cell PLACED inside the guard, moved a locked cell by one site through detailed placement, set a cell LOCKED after the guard and moved the buffer to the die origin after it |
| displaced_array_first_sram1, displaced_displace_first_sram1 | two kept trials on a hand-made plan in which cells of one trial's array are displaced by the other trial, in either order: every such cell on its array site, every other displaced cell on its own site, the placed cells legal and free of one another, each such cell placed once in changes.tcl, and a replay on the start in a fresh session equal to the run | displaced cells | fails on the front end before commit 9465562 (cells moved to their displaced sites, and placed twice in changes.tcl in both orders); copies of the test that expected the other order, destroyed a group after the run, ran the real engine, moved a displaced cell onto an array cell, dropped the last line of changes.tcl and spoiled its digest |
| guard_baseline_mac8 | detailed placement with and without the guard gives the same database when there are no sdp groups | R2 | a cell moved inside the guard |
| guard_adopt_room_sram1, _full_sram1, _parts_sram1 | a BUFx2 on the output net of an array cell, placed on that cell inside the run's inclusive region. `room`: the region as the run left it, whose longest free run (the padding of a DFFHQx4) holds the buffer; the guard adopts it. `full`: locked cells added to the group leave every free run of the region shorter than the buffer while the free sites add up to more than its width (256 free sites with the tight boxes, the longest run 3 sites); the guard adopts nothing. `parts`: every box filled the same way but the free box furthest from the buffer; the guard adopts the buffer into that box. Inside the guard the adopted buffer lies on its free run, clear of every group cell. Detailed placement inside the guard then ends without error, locked cells stay put, every group cell ends inside the region, the adopted buffer inside the region (`parts`: inside the free box), the buffer that was not adopted outside every box, and `check_placement` passes. The test counts the free runs itself and checks each premise | R2 | `parts` fails its premise on the front end of commit ae7c4bb, whose one box per part leaves no other box; `room` and `parts` fail on a guard that ignores the cells on the region, which puts the buffer on the array cell (detailed placement then moved it to the free box, so only the check inside the guard sees it); earlier forms failed on the front end of commit 8c13ab4 (no adoption into an inclusive region), with DPL-0017 on the front end before commit 9465562, which adopted every buffer, on a front end that accepts a run shorter than the buffer, and on copies of the test that took the buffer out of the group inside the guard, added it to the full group, moved a locked fill cell by one site, moved the buffer by 1 dbu after the guard, checked against a box that is not the region's, and left one site more in each filled run |
| guard_core_edge_sram1 | on the result of `run_sram1`, the four lowest rows and the 13 taps on them are removed, so that the lowest row lies four rows above the core's lower edge while the core stays. With the flow's guard hook sourced (`VU_GUARD` set to the front end), detailed placement and `check_placement` pass, the core after each equals the start's to the unit, and `sdp::integrity` gives 1.000000. The stock `check_placement` (`vu_stock_check_placement`) on the same placement fails with DPL-0033 after DPL-0008 for 72 of the 128 array cells, which shows that the case reaches the fault. Nested `sdp::core_begin` and `sdp::core_end` return 1, 0, 0, 1 and raise the core's lower edge to the lowest row once, `guard_begin` raises it and `guard_end` puts it back, and `core_begin` returns 0 and leaves the core alone when the lowest row lies on the core's edge and when the design has no sdp groups | legalization guard (core's lower edge), R2 | the front end and guard hook of commit 66bca73 (check_placement with the hook fails with DPL-0033, the stock command and `sdp::core_begin` are missing); copies of the front end whose `core_end` never puts the core back (the stock check then passes as well), whose `core_begin` ignores nesting, raises without sdp groups or raises with the lowest row on the core's edge, and whose `guard_begin` leaves the core alone; a hook that runs the stock check without `core_begin` |
| shift_regions_sram1 | on the result of `run_sram1`, the scatter edit (`flow/vu/shift.tcl`, or the script named by `SDP_SHIFT_SCRIPT`) is run in a child session one site east and one row north, and each output is read beside the start. Every sdp group keeps its name, its region and the region's type, its member cells and its string properties (`sdp_known`). Its region holds exactly the start's boxes moved by the shift, and no box is left at its old place. An array cell that lies on a row and clear of every fixed cell at its moved place is moved there, lies inside a box of its region and carries its new place and orientation in `sdp_site`, and its orientation suits its new row. Any other array cell stays where it was with its `sdp_master` cleared. At least one cell must move, and cells outside the arrays stay put. The move north is left out when no row lies above the highest array cell. On sram1 all 128 array cells move both ways | scatter (kept arrays shifted as a whole), R19 | the script of commit e54c826 (118 boxes in the region, the 59 old ones left beside the moved ones); a script that looks up one row at each height only (all 128 cells released, because the SRAM splits the rows of sram1); copies of the script that changed the `sdp_known` value, left one cell out of its group, kept the old `sdp_site`, kept the orientation on the move north, made the region a fence, renamed the region or the group, left out one box, moved a cell outside the arrays, moved one array cell a site too far, released a cell that fits, and exited with an error; a script that ignores fixed cells, with a copy of the test that moves the arrays 96 sites west (one cell onto a tap); a database without sdp groups |
| release_arrays_sram1 | on the result of `run_sram1`, the four lowest rows and the 13 taps on them are removed as in guard_core_edge_sram1 and detailed placement runs with the flow's guard hook. The stock `check_placement` (`vu_stock_check_placement`) then fails with DPL-0033 after DPL-0008 for 72 array cells, which shows that the case reaches the fault. The test adds a group `user_keep` holding one placed cell, in a region of that name whose box spans the core (a smaller box would meet the same fault), an empty group `user_shared` in a region `sdp_shared`, and an empty group `sdp_spare` without a region. `sdp::release_arrays` with an argument fails with a usage message and changes nothing. Without one it returns 2, the number of sdp groups before it. No sdp group is left, and `sdp_shared` is the only sdp region left, because it still holds a group. The other groups and regions keep their boxes and members, every cell keeps its location, orientation, placement status, master, `sdp_master` and `sdp_site`, the core is unchanged, and the stock `check_placement` passes. A second call returns 0 and changes nothing. In fresh sessions on the same database, `flow/vu/hooks/release.tcl` with `VU_GUARD` set to the front end gives the database of the direct call and prints `release: 2 sdp groups and 1 regions taken off, 128 cells keep their places`. With `VU_GUARD` unset or empty it changes nothing and prints no release line | legalization guard (release of the groups), R2 | the front end of commit 9ecf0f1, which has no `sdp::release_arrays`. Copies of the front end whose `sdp::release_arrays` also destroys a region of another name, makes every placed cell FIRM, moves an array cell by one site, clears `sdp_site`, leaves the sdp regions in place, also takes off `sdp_shared`, skips a group without a region, returns the number of regions, accepts an argument and releases, takes nothing off (the stock check then fails with DPL-0033), returns at least 1, or leaves the core raised by `sdp::core_begin`. A release hook that does nothing, and one that releases without `VU_GUARD`. A copy of the test without the cut, on which the stock check passes with the groups on |
| integrity_check_sram1 | on the result of `run_sram1` (128 array cells), `sdp::integrity -check` passes unmoved; with one array cell moved by one site it raises `share 0.992188 below 1 (127 of 128 ...)` after its table, a fresh `openroad` session running the CI scripts' check exits non-zero, and the plain call returns 0.992188; with the cell moved back it passes; with the tool's groups removed it raises `no array cell counted`; bad options give a usage error | R2 (array integrity after global routing) | the front end of commit ddbb532, which has no `-check`, and copies whose `-check` never raises, raises only without array cells, passes without array cells, or raises without `-check` |
| outputs_sram1 | digest of snapshot, plan and change-list header against the test's own digest of the database, report status and digest lines, left.tsv reasons and figures for every datapath cell outside an array, sdp.def components, regions and groups, the region boxes of sdp.def and of changes.tcl against the database, each region by the rule below, sdp.def read back onto the start, integrity of one and of one cell moved. The region rule: every array cell lies in a box, every box is one row high, starts at an array cell and is covered without a gap by its cells and their full padding, no box is wider than that run, no two boxes of a row touch, and no cell outside the group lies on a box | outputs, regions | a left.tsv line removed; a reason renamed; a component removed or moved; a region box and a group member changed; the header digest changed; the digest line removed from the report; the front end of commit ae7c4bb (one box per part, fails on the box height); front ends that pad one site too far or leave out the first box of changes.tcl |
| region_rules_sram1 | on the run's result: a probe cell made the one cell of an array with padding of its whole width gets a box that ends at a tap two sites to its right, and at an inverter one site to its right; after a guarded detailed placement, an inverter put between two array cells of a row, past the left one's padding, stays where it is through a second guarded detailed placement, with every array cell in place and `check_placement` passing | regions, R2 | the front end of commit ae7c4bb has no box procedure; with its part boxes in the current front end the inverter is pushed out of the region (moved one row up); a front end whose padding ignores taps and other cells fails both probes |
| run_checks_adder_ihp, run_checks_lanes4_ihp, run_checks_sram1 | `sdp::run` in a fresh session on the kit's slow and fast Liberty, one mode and the kit's wire RC script ends without error; snapshot, plan, changes.tcl, report.txt, left.tsv and sdp.def parse, each with the start digest where it carries one; snapshot clock periods in ps; the plan's row height, site width and grid equal the database's, its row records number the database's rows and its row indexes their heights in y; at least one candidate with a planned array; each kept array is a group whose region follows the region rule of outputs_sram1, with its cells PLACED on their planned sites; every datapath cell is kept or in left.tsv once, with a known reason, a number and its own datapath, and every engine `left` cell is there; the report's datapath table, trial verdicts, scenes and counts by reason agree with the plan and left.tsv; connections unchanged; with an array kept, every cell that the run placed is where changes.tcl puts it, on a row of its own site, legal and off the via keep-outs, else the database equals the start; the region boxes of sdp.def and changes.tcl equal the database's; sdp.def read onto the start and changes.tcl replayed on it give the run; a guarded detailed placement then passes `check_placement` with integrity 1. At commit d5fcf13 adder_ihp kept its one array and lanes4_ihp undid its trial, so both branches ran. At commit ae7c4bb both IHP cases plan no array (their lanes are `wire_longer`) and fail on that premise, so sram1, which keeps its array, runs the region checks. From commit cd99a01 lanes4_ihp plans an array in strips (1.066 times its global wire), and adder_ihp runs with `array_method grid`, since its derived array in strips has 1.235 times its global wire | IHP SG13G2, outputs, replay | copies of the test that spoiled after the run: the plan and snapshot digests, the change-list version, a change with a fractional x and R90, a change repeated, the snapshot clock in ns, a group member removed, a box added to a region, an array cell moved by 1 dbu in x and in y and flipped to FS in an N row, a via record over the whole core, the report's status, digest, datapath cell count, trial verdict (both ways), scene lines and a reason count, left.tsv's header, a reason, a figure, a field, a datapath, a line repeated, removed or naming a kept cell, an input disconnected, a cell moved when nothing was kept, a region box, a group member, an extra group and a component in sdp.def, a place in changes.tcl, a cell moved by 1 dbu and an array cell by one site after detailed placement, a guard that fails; with sram1: the front end of commit ae7c4bb (one box per part), front ends that pad one site too far, split runs that touch, leave out a cell's run, or leave the first box out of sdp.def or changes.tcl, a copy of the test that moved a cell outside the group onto a box, and copies that dropped a row record or gave every row index 0; engine output altered: the plan truncated (SDP-011), array cells off their sites or FS in N rows (SDP-010 from the front end, so the run fails), the model's site width changed, a row removed, the candidates removed; with trials and displaced records removed the test passes and fails with one cell moved |
