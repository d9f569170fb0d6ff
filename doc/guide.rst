===============
sdp user guide
===============

sdp takes a block after global placement, finds its bit-sliced datapaths from
connectivity, and places the timing-critical ones as aligned, row-legal arrays
of bit slices. Everything else stays where global placement put it, and the
stock flow then repairs, legalizes, builds the clock tree and routes as usual.
The formats, rules and figures behind this guide are given in the reference
manual (*sdp structured datapath placement*), which is cited here by section.

Place in the flow
=================

In OpenROAD-flow-scripts the tool runs between global placement and the
resize step. It reads ``3_3_place_gp.odb`` and its result takes the place of
that file as the input of ``3_4_place_resized``. No other stage is changed,
but every detailed placement downstream must run inside the legalization
guard, which keeps the array cells on their planned sites.

.. list-table::
   :header-rows: 1

   * - stage
     - what happens to the arrays
   * - ``3_3_place_gp``
     - global placement writes the start database
   * - sdp
     - ``sdp::run`` places the kept arrays and makes one region and group per
       array. The result database takes the place of ``3_3_place_gp.odb``
   * - ``3_4_place_resized``
     - repair may resize array cells and buffer array nets. Array cells are
       PLACED, not FIXED, so a resized cell can still be legalized
   * - ``3_5_place_dp``
     - ``detailed_placement``, ``improve_placement`` and
       ``optimize_mirroring`` run inside the guard
   * - ``4_1_cts``
     - the legalization after the tree runs inside the guard
   * - ``5_1_grt``
     - the legalization after repair in global routing runs inside the guard
   * - ``5_2_route``
     - the antenna repair inside detailed routing places its diodes by
       detailed placement, inside the guard
   * - ``5_3_fillcell``
     - the fill cells' ``check_placement`` runs with the guard's core
   * - ``6_report``
     - ``sdp::release_arrays`` takes the tool's groups and regions off the
       design before ``6_final.odb`` and ``6_final.def`` are written; the
       array cells keep their places and their ``sdp_master`` and
       ``sdp_site`` properties

Each array's region is made of tight boxes, one for each run of array cells
and their padding in a row, because detailed placement keeps every cell
outside a group off a region's sites. The guard locks every array cell whose
master repair left unchanged, and unlocks it afterwards. It moves resized
array cells and new buffers on array nets that lie on the region onto free
runs of the region, adopting the buffers into the group. A group cell that
no run holds is released from the group and named in its ``sdp_left``
property, and a new buffer that no run holds stays outside the group.
Detailed placement then moves either out of the region. On a database
without the tool's groups the guard changes nothing, so the same flow serves
the baseline.

The vu flow shows the wiring. ``flow/vu/config.mk`` sets
``PRE_DETAIL_PLACE_TCL`` and ``PRE_GLOBAL_ROUTE_TCL`` to
``flow/vu/hooks/guard.tcl``, and the vu's own ``PRE_CTS_TCL`` and
``POST_CTS_TCL`` hooks source the same file. When ``VU_GUARD`` names
``tcl/sdp.tcl``, the hook sources it and wraps the three placement commands
above in ``sdp::guard_begin`` and ``sdp::guard_end``, on error too, and
prints ``guard: detailed placement runs inside sdp::guard_begin and
sdp::guard_end``. Without ``VU_GUARD`` it renames nothing. In a guarded run,
``flow/vu/flow.sh`` and ``flow/lsu/flow.sh`` also set
``PRE_DETAIL_ROUTE_TCL`` and ``PRE_FILLCELL_TCL`` to the guard hook and
``PRE_FINAL_REPORT_TCL`` to ``flow/vu/hooks/release.tcl``, which calls
``sdp::release_arrays``, so that the final database holds no region of the
tool and a placement check outside the guard, as in sign-off, passes on a
floorplan whose rows start above the core's lower edge. ``sdp::integrity``
is therefore read on ``5_route.odb``. A block whose flow
already has a ``PRE_CTS_TCL`` hook must source the guard hook from it, as the
vu does, because the variable takes one file.

``flow/vu/flow.sh`` runs the two halves. ``flow.sh sdp WORK START_ODB
SDP_CONFIG`` runs the tool into ``WORK/sdp`` and writes
``WORK/sdp/3_3_place_gp_sdp.odb``. ``flow.sh down WORK START_ODB START_DIR
CONFIG GUARD`` copies that database in as the run's ``3_3_place_gp.odb``,
with the start's SDC and netlist, and runs ``3_4_place_resized`` through
``6_final`` with ``VU_GUARD`` set. ``make vu-sdp RUN=name CONFIG=name``
chains both on the frozen vu start.

A run of the tool itself goes through these steps, each described in the
reference manual under Flow of one run:

#. read the configuration, load Liberty and SDC as timing scenes, and check
   the design,
#. save the placement, regions, groups and blockages,
#. time the start on a scratch repair and write the snapshot,
#. start the engine, which extracts the datapaths and ranks the candidates,
#. plan, move and time one trial at a time, and keep or undo each,
#. time the final state and drop arrays, last kept first, until the rules
   hold against the start,
#. confirm the selection on a scratch global route, with ``confirm tree`` on
   a scratch clock tree as well, and drop arrays again where the confirmation
   fails,
#. place the kept arrays, check their legality and write the outputs.

Installation and build
======================

The engine is C++17 and needs CMake 3.20 or later, a C++17 compiler, make and
the zlib headers (Debian packages ``build-essential``, ``cmake``, ``make``,
``zlib1g-dev``). The front end runs in the installed ``openroad``, which must
be on the path. The vu flow also needs Yosys, OpenROAD-flow-scripts at
``$FLOW_HOME`` with its ASAP7 platform, and ``signoff`` for the constraint
check of the CI start.

.. code-block:: sh

   make engine JOBS=4     # builds build/cmake/engine/sdp-engine
   make test JOBS=4       # every CTest test

``source tcl/sdp.tcl`` loads the front end. It runs the engine named by the
environment variable ``SDP_ENGINE`` or, when that is unset,
``build/cmake/engine/sdp-engine`` in the checkout that holds ``tcl/``.
``flow.sh sdp`` takes ``SDP_ENGINE`` too, and stops with ``no engine at ...,
run make engine`` when the binary is missing. Build the engine from the same
checkout as ``tcl/``, because a plan line that the front end does not know
stops the run (``SDP-011``).

Running the tool
================

The tool runs in a fresh ``openroad`` process on the loaded database. It
defines its own corners and modes, so the process must not have defined any
before (``SDP-005``).

.. code-block:: tcl

   read_db 3_3_place_gp.odb
   source tcl/sdp.tcl
   sdp::run -config block.cfg -out sdp_out
   write_db 3_3_place_gp_sdp.odb

``sdp::run`` returns a line such as ``sdp: 2 of 2 trials kept, 3908 datapath
cells left to the placer``. It edits the loaded database only and writes
nothing to the start file. ``sdp::extract -config FILE -out DIR`` writes the
snapshot, the extraction and a report of the datapaths, and leaves the
design as it was, which gives a quick first look at a new block.

``tcl/run_sdp.tcl`` is the batch driver that the flows use. It is driven by
the environment and exits 1 with the message on standard error when any step
fails.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``SDP_START_ODB``
     - the start database
   * - ``SDP_CONFIG``
     - the configuration file
   * - ``SDP_OUT``
     - the output folder
   * - ``SDP_RESULT_ODB``
     - the database written after a run. It is written under a temporary
       name and then renamed, so a failed write leaves no partial file
   * - ``SDP_MODE``
     - ``run`` (default) or ``extract``
   * - ``NUM_CORES``
     - threads for timing

Whatever the SDC and the ``rc`` file read must be set as well. The vu's SDC
reads ``PLATFORM_DIR`` and ``VU_FLOW``, and the reduced vu sets its clocks
through ``VU_CORE_PERIOD`` and ``VU_HOST_PERIOD``.

Configuration
=============

The configuration is a plain text file with one statement a line. Blank
lines and lines starting with ``#`` are ignored. Paths are relative to the
file's own folder, ``$NAME`` and ``${NAME}`` take the value of an environment
variable (an unset one is an error), and a path may hold ``*`` and ``?``
(a pattern that matches nothing is an error). The file names no instance, net
or block, so it serves again after a netlist drop. Site size, row height,
grid, tap pattern and pin layers are read from the database, never from the
configuration.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``sdp-config 1``
     - first line, format version
   * - ``corner NAME ROLE FILE...``
     - a corner with ROLE ``slow`` or ``fast`` and its Liberty files, macro
       views included. Exactly one corner of each role
   * - ``mode NAME SDC``
     - a timing mode and its SDC. At least one
   * - ``param KEY VALUE``
     - a setting from the table below
   * - ``rc FILE``
     - Tcl that sets wire resistance and capacitance for placement
       parasitics, sourced after the scenes are defined. Without it every
       scene must already have wire RC
   * - ``route FILE``
     - Tcl sourced before each scratch global route of the confirmation,
       for the flow's layer settings
   * - ``tree ARGUMENT...``
     - the arguments of ``clock_tree_synthesis`` for the scratch tree of
       ``confirm tree``

Each corner with each mode is a scene named ``MODE_CORNER``, so two modes
give four scenes.

.. list-table:: Settings
   :header-rows: 1

   * - key
     - default
     - meaning
   * - ``candidate_fraction``
     - 0.05
     - a datapath is a candidate when its worst setup slack in any scene is
       below this fraction of its capturing clock's period
   * - ``hold_floor_fraction``
     - 0.05
     - the hold floor is minus this fraction of the period
   * - ``padding_fraction``
     - 0.20
     - free sites kept to the right of each array cell, as a fraction of its
       width, rounded up, at least one site; 0 keeps none
   * - ``trial_budget_s``
     - 30
     - aim for one trial in seconds. A longer trial is reported, not stopped
   * - ``max_trials``
     - 40
     - trials beyond this are not run (``not_tried``)
   * - ``min_width``
     - 4
     - narrowest word that forms a datapath, in bits
   * - ``min_regularity``
     - 0.6
     - a datapath below this regularity is left as ``irregular``
   * - ``cone_depth``
     - 12
     - logic levels searched for a cell's forward and backward cones
   * - ``search_rows``
     - 40
     - half-height of the origin search window of the grid method, in rows
   * - ``search_sites``
     - 400
     - half-width of that window, in sites
   * - ``scratch_repair``
     - 1
     - time the start and each trial after a scratch ``repair_design``
   * - ``wire_guard``
     - 0
     - 1 tries a grid origin only where its weighted wire is no longer than
       at global placement
   * - ``stage_split``
     - 0
     - 1 ends every datapath at its register words, so that each pipeline
       stage is a datapath of its own
   * - ``array_method``
     - derived
     - ``derived`` derives each array from the lane's global placement,
       ``grid`` keeps the earlier grid method
   * - ``wire_share``
     - 0.10
     - a derived array whose weighted wire exceeds (1 + ``wire_share``) times
       that of its cells at global placement is left as ``wire_longer``
   * - ``track_margin``
     - 4
     - tracks added beyond a lane's global-placement footprint on each side
       of the bit axis
   * - ``packed_shape``
     - 0
     - 1 also tries each free lane as a packed block that keeps its
       global-placement plane, kept where its weighted wire is the least
   * - ``confirm``
     - route
     - ``none``, ``route`` or ``tree``: how the kept selection is confirmed
       after the last trial
   * - ``handoff_legalize``
     - 0
     - 1 legalizes every cell outside the kept arrays before the hand-off
       (see `Hand-off legalization`_)

``search_rows``, ``search_sites`` and ``wire_guard`` act only with
``array_method grid``. The configuration of the full vu
(``flow/vu/sdp.cfg``) shows a complete file. These are its lines without
the comments and with the Liberty lists shortened:

.. code-block:: text

   sdp-config 1
   corner slow slow $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz ... fakeram7_256x32.lib
   corner fast fast $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz ... fakeram7_256x32.lib
   mode func func.sdc
   mode hostclk hostclk.sdc
   rc setRC.tcl
   param stage_split 1
   param confirm tree
   route sdp_route.tcl
   tree -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R -dont_use_dummy_load

The ``route`` file there sets the platform's layer adjustment and the signal
and clock routing layers, and the ``tree`` arguments repeat the flow's own
clock-tree settings, so that the confirmation sees the tree that the flow
will build.

Outputs
=======

.. list-table::
   :header-rows: 1

   * - file in the output folder
     - contents
   * - ``snapshot.txt``
     - the snapshot given to the engine
   * - ``plan.txt``
     - the engine's answers: extraction, site model, candidates, and every
       structure answered, in order
   * - ``sdp.def``
     - REGIONS (one box per run of array cells and padding in a row), the
       moved COMPONENTS and the GROUPS
   * - ``changes.tcl``
     - the change list, for replay
   * - ``report.txt``
     - datapaths, trials, final timing, confirmation, arrays, wire figures
       and the count of cells left by reason
   * - ``left.tsv``
     - one line per datapath cell left to the placer

Known output files in the folder are deleted when a run starts. After an
error only ``report.txt`` is left, with the error.

Reading report.txt
==================

The report opens with the status (``sdp: done`` or ``sdp: error
SDP-NNN``), the digest of the start database and the run time. The sections
then follow in the order below. Slacks and TNS are in ps, times in s.

**Datapaths.** One line per extracted datapath. ``structure`` and ``lane``
group the lanes that share one slice order. ``wns`` is the datapath's worst
setup slack over the scenes and ``tns_share`` its share of slow-corner TNS.
Both are given for candidates only, and ``-`` marks a datapath that was never
a candidate. ``anchor`` is the macro instance whose pin word the datapath
holds, written as the database stores the name, and ``ordered-by`` says how
the bit order was found (``pin``, ``support``, ``cone``, ``carry``,
``propagated``, or ``placement`` when only global placement gave the order).

**Trials.** One line per trial: its arrays, ``kept`` or ``undone`` with the
rule and the figure that failed, its time with the engine's share, the cells
moved, the nets estimated again, ``over the trial budget`` where it ran past
``trial_budget_s``, and the hold buffers that its padding can hold. A table
of every scene follows, with worst setup slack, TNS and worst hold slack
before and after the trial. Only the slow-corner setup figures and the
fast-corner hold figures decide the trial. Trials dropped later get a line
of their own (``dropped at the final timing`` or ``dropped at the
confirmation``).

**Final timing.** The final state against the start, on placement
parasitics.

**Confirmation.** The setting, the number of passes and their time, and the
confirmed figures against the reference pass, which places no array. The
slacks here come from the scratch global route, so they differ from the
placement figures above.

**Hand-off legalization.** ``off``, ``not run, no trial answered``, or the
figures of the legalization: its time, the array cells locked, the cells
moved and those only mirrored in place, and the total and largest
displacement in um, with the same distance in sites along the rows and in
rows. On the small test case ``sram1``, with its one array kept, it read:

.. code-block:: text

   hand-off legalization
     on, 0.0 s, 128 array cells locked
     42 cells moved, 0 mirrored in place
     total displacement 577.949 um (6396.5 sites, 861.2 rows)
     largest displacement 30.653 um (268.1 sites, 59.9 rows), lane_g\[0\].wd_q\[13\]$_DFF_P_

**Arrays.** Every array that was answered, with its datapath, trial,
outcome, cell count, bands and parts. A part is written
``BAND:BITLO-BITHI(X0,Y0 X1,Y1)`` in database units. An array with several
parts is folded across a cut. The parts are the engine's boxes, and the
region boxes in the database, ``sdp.def`` and ``changes.tcl`` are tighter.

**Wire.** The weighted wire in um of every lane that got a derived array, at
its array sites (``derived``) and at global placement (``global``), with
their ratio to three decimals.

**Cells left to the placer.** The count of ``left.tsv`` lines by reason.

Reading left.tsv
================

``left.tsv`` is tab-separated with the header ``cell datapath reason
figure`` and one line per cell, sorted by cell name. A cell that several
datapaths hold (a shared cell) is listed once, under the first reason that
applies, which may name another datapath than the one expected. Note that
the ``wire_longer`` figure is rounded up to three decimals while the wire
table of the report rounds the same ratio to the nearest, so the two can
differ in the last digit (1.648 against 1.647 in the example below).

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
     - figure
     - what to do
   * - ``not_critical``
     - no lane of the structure has a worst setup slack below
       ``candidate_fraction`` of the period
     - worst setup slack, ps
     - nothing, as a rule. A larger ``candidate_fraction`` makes more
       datapaths candidates
   * - ``irregular``
     - fewer than ``min_regularity`` of the slices lie within half and twice
       the median slice size
     - regularity
     - nothing, as a rule. Such a datapath does not form a useful array,
       though ``min_regularity`` can be lowered to try it
   * - ``narrow``
     - the datapath is narrower than ``min_width``
     - width in bits
     - nothing
   * - ``no_fit``
     - no legal assignment of the lane's slices to tracks was found, even
       with the track box widened four times (no legal origin with
       ``array_method grid``). Fixed, multi-height and macro cells inside a
       datapath are given this reason too
     - widest band that was tried, in sites
     - look for macros, halos and blockages around the lane. A smaller
       ``padding_fraction`` needs fewer sites per cell
   * - ``shared_cell``
     - a cell whose cones span more than half the word (decoders,
       lookahead roots, control), one that serves several datapaths, or one
       that found no array cell on its nets or no free site within 10 um of
       them
     - bits of the datapath reached within ``cone_depth`` levels (0 when it
       reaches none of its slice cells)
     - nothing. These cells are meant to be placed by the placer
   * - ``wire_longer``
     - the lane's derived array has more weighted wire than its cells at
       global placement, by more than ``wire_share``
     - derived over global weighted wire, rounded up to 3 decimals
     - compare both figures in the report's wire table. A larger
       ``wire_share`` lets the trial's timing judge the array instead. A
       multiplier or another lane that global placement packs as a plane
       is stretched by every track layout, and ``packed_shape 1`` tries it
       as a packed block that keeps the plane
   * - ``not_tried``
     - the candidate's structure ranked after the last of ``max_trials``
       trials
     - rank in the candidate order
     - raise ``max_trials`` where the run time allows
   * - ``trial_worsened``
     - the trial was undone by one of its rules (``tns``, ``wns``,
       ``hold_floor``, ``hold_reserve``)
     - change of the first failed figure, ps or endpoints
     - read the trial's line and table in the report. The ``tns`` and
       ``wns`` rules have no tolerance. ``hold_floor_fraction`` sets the
       hold floor, and a larger ``padding_fraction`` gives a larger hold
       reserve
   * - ``dropped_final``
     - kept at its trial, but dropped when the final state was timed against
       the start
     - change of the failed figure, ps
     - nothing. The kept trials together broke a rule against the start,
       and arrays are dropped, last kept first, until the rules hold
   * - ``dropped_confirm``
     - kept at placement, but dropped when the scratch global route (and
       tree) did not confirm the gain
     - change of the failed figure, ps
     - nothing. ``confirm none`` would keep it, but gains at placement alone
       did not survive routing on the full vu

A cell that a dropped trial moved returns to its global placement and is
left to detailed placement.

Replaying a change list
=======================

``changes.tcl`` repeats the run's edits on the start database without
running the tool again:

.. code-block:: tcl

   read_db 3_3_place_gp.odb
   source tcl/sdp.tcl
   sdp::replay sdp_out/changes.tcl

The file holds one command per edit, keyed by instance name:
``sdp::replay_header`` with the digest of the start database, then
``sdp::replay_region`` once per box of an array's region,
``sdp::replay_group`` once per array and ``sdp::replay_place`` once per
moved cell, with its group or ``-`` for a displaced cell. With
``handoff_legalize 1`` they are followed by ``sdp::replay_legalize`` once
per cell that the hand-off legalization moved or mirrored. It is evaluated
in a safe interpreter that knows only these five commands. Nothing is applied
until the whole file has been read and checked, and an edit that the
database refuses undoes the replay. A replay on the start gives the
placement, regions and groups of the run.

The digest covers the placement and the connectivity of every instance, but
not the wiring. A netlist drop changes it, so a change list is refused after
any drop, however small. After a drop the tool is run again with the same
configuration, which names no instance and therefore needs no edit. Replay
serves to rebuild a run on the same start, or on a start rebuilt from the
same sources as long as its digest is the same.

A replay is refused with ``SDP-008``, and the database left as it was, when:

* the file cannot be read or is not a change list (any command other than
  the five),
* it does not start with ``sdp::replay_header -digest HEX -version 1``, or
  has a second header,
* the digest differs from that of the loaded database,
* a record has the wrong fields, names an instance that does not exist, or
  names a region or group that the file does not make,
* a region or group of the file already exists in the database,
* a ``replay_legalize`` names a cell that the file puts into an array, or
  names a cell twice.

Hand-off legalization
=====================

By default the tool hands the flow a database in which only the array cells
and the cells that they displaced stand on legal sites, and the flow's
``3_5_place_dp`` legalizes everything else after repair. With ``param
handoff_legalize 1`` the tool legalizes every other cell itself, once, after
the last trial and the confirmation. It runs the commands of the flow's
detailed placement stage with the array cells locked, unlocks them again,
and records every move in ``changes.tcl`` as ``sdp::replay_legalize``, so a
replay still gives the run's placement.

The commands take the flow's own padding and arguments from the environment
of the tool's process (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``,
``DETAIL_PLACEMENT_ARGS``, ``ENABLE_DPO`` and ``DPO_MAX_DISPLACEMENT``).
Give the tool the same values as the run that makes the block's control.
With ``DPO_MAX_DISPLACEMENT`` unset, ``improve_placement`` takes the stock
step's default limit of ``5 1``. The vu's legalized controls recorded in
``runs/vu-handoff.md`` were made before that rule, without a limit.

On the vu, a start that was only legalized once before the flow routed
better than the baseline with no array kept. That gain belongs to the
flow's detailed placement, so each block gets a legalized control, a stock
run from its start legalized once by the same commands, and the TNS and WNS
bars are judged against the better of the baseline and the control. On the
vu the three runs and the comparison are:

.. code-block:: sh

   make vu-legal-control     # the start legalized once, then the baseline's flow
   make vu-sdp-legal         # the tool with flow/vu/sdp-legal.cfg, then the flow
   make vu-compare A=default B=sdp-legal NOISE=rerun CONTROL=legal-control

For another block, ``flow/common/legalize_start.tcl`` makes the legalized
start, which then goes through the flow like any start:

.. code-block:: sh

   LEGAL_START_ODB=3_3_place_gp.odb LEGAL_OUT_ODB=3_3_place_gp_legal.odb \
     openroad -no_init -exit flow/common/legalize_start.tcl

With a control, the compare marks each setup limit that the control set with
``(control)`` and ends with a table of gains in ps, positive where the later
run is better. The ``legalization`` column is the control against the
baseline, ``arrays`` the tool's run against the control, and ``total`` the
tool's run against the baseline. The arrays' column is the tool's own
contribution.

A run that selects nothing, because it answered no trial (``max_trials 0``
as in ``flow/vu/sdp-none.cfg``, or no candidate), is never legalized, so the
noise run through the tool keeps the start's digest whatever the setting. A
run that tried arrays and kept none is legalized as a whole and gives the
control's placement. The setting is off by default: routed samples of both
settings gained with it on the vu and lost with it on the lsu
(``runs/lsu-handoff.md``), so turn it on only where the block's own samples
show a gain.

IHP SG13G2 blocks
=================

The lsu's configuration, ``flow/lsu/sdp.cfg``, shows what an IHP SG13G2
block needs. Its corners name the standard cells and the SRAM views that the
flow itself reads. The kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` views give
``A_DOUT`` a capacitance limit of 6.4e-14 in a library that counts in pF,
which stops repair, so ``flow/lsu/flow.sh`` writes run-time copies with
0.064 pF under each run's ``views/`` and the configuration reads them
through ``LSU_VIEWS``.

.. code-block:: text

   corner slow slow $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $LSU_VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   corner fast fast $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $LSU_VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
   mode func func.sdc
   rc setRC.tcl
   param stage_split 1
   param setup_target_fraction 0.10
   param candidate_fraction 0.10
   param confirm route
   route fastroute.tcl

The SRAM's pins all lie on its bottom edge, on a pitch narrower than most
padded cells. A word that meets those pins is laid with its bits along the
row, and when its widest padded slice is wider than the pin pitch the slices
are staggered over tiers of rows (``slice_tiers 1``), so that each slice
stays within one pitch of its pin. The banks' inputs need about 1 ns of hold
at the slow corner. A trial is charged for the change in hold from the
start at both corners, not for the start's own misses, and a cell that
drives an SRAM input keeps room beside it for the hold cells that the input
needs (``hold_reserve 1``). The hold cell is the kit's buffer or delay cell
with the largest delay for its area at the fast corner, read from Liberty.

The lsu's start meets timing at placement except at one output, and its
lookup paths fail only once the tree, repair and extraction are in. Judging
trials against zero would then see nothing to gain, so the configuration
judges them against a target slack of 10% of the period and makes every
datapath within that target a candidate. Set both fractions together: with
the default ``candidate_fraction`` of 0.05, datapaths between 5% and 10% of
the period lie below the target but are never tried.

The confirmation routes without a scratch tree on the lsu. With ``confirm
tree`` the tree needs ``-dont_use_dummy_load`` (the kit's dummy inverter
has no physical master in the tool's session), and the second scratch pass
then crashed OpenROAD (``runs/lsu-sdp.md``).

Netlist drop
============

A drop is a new synthesis of changed RTL on the same die, macro placement,
pin edges and constraints. Instance names change, so nothing of the earlier
run carries over except the configuration, which names no instance. On the
lsu the two netlists differ only in their parameter set
(``flow/lsu/NETLIST/params.mk``) and their measurement record
(``flow/lsu/NETLIST/measure.mk``, the clock period and the downstream repair
configuration).

#. Build the drop's start: ``make lsu-start NETLIST=drop``.
#. Route the stock configurations from it (``make lsu-run-CONFIG
   NETLIST=drop``) and check the clock window. Where the slow-corner WNS
   lies outside 5 to 10% of the period below zero, set the period by the
   same rule in the drop's measurement record and, equal to it, in its
   sign-off limits (``signoff/lsu-drop.limits.toml``) and design file
   (``flow/lsu/design-drop.json``), which the judge reads for the drop in
   place of the first netlist's; the start and its runs are then made again.
#. Write the chosen configuration into the drop's measurement record. The
   start keeps its stamps, since the record enters them by its period alone.
#. Run the tool with the same configuration file:
   ``make lsu-tool-sdp NETLIST=drop``. ``make lsu-tool-none NETLIST=drop``
   shows that the tool with no trial hands back the start file itself.
#. Record the digests of the tool's configuration and of the flow files read
   up to the start, for both netlists, with ``flow/lsu/settings.sh first``
   and ``flow/lsu/settings.sh drop``. Only the parameter set and the
   measurement record may differ.

The first netlist's change list is refused on the drop's start, and the
database is left as it was (``make lsu-drop-refusal``, here on the drop's
start at 10.8 ns):

.. code-block:: text

   refuse: database digest 0e6929203d234cf3c8d13f0eec7399d6d6699d8b49b1a0463c932719ac098236
   refuse: change list begins sdp::replay_header -digest 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d -version 1
   refuse: refused, SDP-008: build/lsu-first/runs/sdp/sdp/sdp/changes.tcl is for database 18d5af89b6fd44f6e467785e45cf0e434950a06356a0842f5821d4b07962498d, this one is 0e6929203d234cf3c8d13f0eec7399d6d6699d8b49b1a0463c932719ac098236
   refuse: the database is unchanged

Errors
======

Every error restores the loaded database to the start, regions and groups
included, and raises a Tcl error whose message starts with the code. A run
leaves only ``report.txt`` in its output folder, with the error.

.. list-table::
   :header-rows: 1

   * - code
     - cause
     - what to do
   * - ``SDP-001``
     - the database has no block, or no rows
     - load the placed database with ``read_db`` before ``sdp::run``
   * - ``SDP-002``
     - an instance is unplaced (count and first name)
     - run the tool on the database after global placement, where every
       instance is placed
   * - ``SDP-003``
     - more than one row height, hybrid rows, or rows offset by a fraction of
       a row height
     - none. Such floorplans are not supported
   * - ``SDP-004``
     - a logic master has no Liberty cell in some corner
     - add its Liberty file to that ``corner`` statement (macro views
       included)
   * - ``SDP-005``
     - a scene names an unknown mode or corner, an SDC fails to read, a scene
       has no wire RC, or the process already has timing scenes
     - check that each SDC reads in ``openroad`` with the environment it
       needs, give an ``rc`` file, and run in a fresh process after
       ``read_db`` with no Liberty or SDC loaded
   * - ``SDP-006``
     - configuration error, with file, line and cause
     - correct that line
   * - ``SDP-007``
     - the engine failed, with its message, or sent no line for 30 minutes
     - run ``make engine`` so that the engine matches the front end, check
       ``SDP_ENGINE``, and read the engine's message
   * - ``SDP-008``
     - replay refused
     - see `Replaying a change list`_
   * - ``SDP-009``
     - a cell is wider than every band
     - none. The floorplan has no band that holds the cell
   * - ``SDP-010``
     - the legality check of the placed cells failed
     - a fault of the tool. Keep the report and the message
   * - ``SDP-011``
     - snapshot or plan parse error, with the line number
     - run ``make engine`` in the checkout of the front end. If the error
       stays, it is a fault of the tool
   * - ``SDP-012``
     - the scratch repair, tree or route failed, or could not be undone to
       the start digest
     - read the message. A failing confirmation can be run with
       ``confirm route`` instead of ``tree``, or its ``route`` and ``tree``
       statements corrected
   * - ``SDP-013``
     - unsupported input: a name with white space or starting with ``#``, a
       row that is neither N nor FS, rows at one y with different
       orientations or site grids, a row step other than the site width, a
       Liberty construct that the engine cannot read, or a database that
       already has regions or groups named ``sdp_*``
     - run on the start database, not on a result of the tool. The other
       causes are not supported
   * - ``SDP-014``
     - the output folder cannot be made or written
     - give a writable ``-out`` folder
   * - ``SDP-015``
     - internal error of the front end. ``report.txt`` holds the Tcl trace
     - a fault of the tool. Keep the report
   * - ``SDP-099``
     - an error planted by ``::sdp::fail_at`` for the restore tests
     - unset ``::sdp::fail_at``

Limits of this release
======================

* Kits. The tool is built for ASAP7 and IHP SG13G2 and for no other kit. It
  has run on the full and the reduced vu (ASAP7), on small IHP SG13G2 cases,
  and on both netlists of the IHP load-store unit at full size, where it
  kept no array.
* Rows. Every row must use one site of one height, with orientation N or FS.
  Hybrid rows, several row heights and multi-height rows stop the run, and a
  multi-height cell inside a datapath is left as ``no_fit``.
* Macros. Every master whose LEF class is neither CORE nor ENDCAP is treated
  as a macro. It cuts the rows under it and its halo, and its pins form words
  by bus name and index. Pins on a left or right edge give arrays whose bits
  run up the rows, pins on a bottom or top edge give bits along the row. The
  SRAM anchors that have been run are ``fakeram7_256x32`` on ASAP7 and
  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` on small IHP cases. On the full lsu no
  datapath reached an SRAM word, since the crossbar's bank registers came
  out as words of two bits.
* Orientation. Cells are placed N or FS with their row, or FN and S in a
  mirrored copy. Nothing is rotated.
* Timing. Exactly one slow and one fast corner are read. Trials are judged on
  placement parasitics and the selection is confirmed on a scratch global
  route, never on detailed routing. Hold is judged only by the floor and the
  padding reserve before the tree.
* Names. Instance, net, port, master and pin names with white space or a
  leading ``#`` are not supported.
* Run time. A trial that takes longer than ``trial_budget_s`` is reported,
  not stopped.

The targets that this release misses are listed in the project's known
issues.

Worked example on the reduced vu
================================

The example below was run on checkouts exported from two commits, each
with its own engine build and work folders, on a loaded machine with
``NUM_CORES=3``. The start was built at ``ed6f85c``, and the rest was run at
``df2457d``, whose sources of the start are the same. The reduced vu has two
8-bit lanes, a four-entry register file and two SRAM banks, and meets its
relaxed clocks (1000 ps core, 1500 ps host), so ``flow/vu/sdp-ci.cfg`` sets
``candidate_fraction 1`` to make every datapath a candidate.

The start was built by the CI script, which runs synthesis, floorplan and
global placement and checks the constraints:

.. code-block:: sh

   make engine
   NUM_CORES=3 flow/vu/ci.sh WORK/ci

.. code-block:: text

   vu-ci: placed in 218 s
   25966df804c35382cf83868fea0e09113e63620924a7b878a634e9aa8e68f9f8  3_3_place_gp.odb

The tool was then run with the commands of ``flow/vu/ci_sdp.sh``, with
``SDP_ENGINE`` naming the export's own engine build:

.. code-block:: sh

   export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VU_FLOW=$PWD/flow/vu
   export VU_CORE_PERIOD=1000 VU_HOST_PERIOD=1500 NUM_CORES=3
   SDP_START_ODB=WORK/ci/results/asap7/vu/base/3_3_place_gp.odb \
   SDP_CONFIG=flow/vu/sdp-ci.cfg SDP_OUT=WORK/sdp/sdp \
   SDP_RESULT_ODB=WORK/sdp/results/asap7/vu/base/3_3_place_gp.odb \
     openroad -no_init -no_splash -exit tcl/run_sdp.tcl >WORK/sdp/sdp.log 2>&1

It took 66 s. The log holds the Liberty warnings of the kit, the three
``repair_design`` tables of the scratch repairs (the start and two
confirmation passes) and the result line. The tool writes no line per trial
to the log, so progress is read from ``report.txt`` afterwards.

.. code-block:: text

   sdp: 2 of 2 trials kept, 3908 datapath cells left to the placer

The report begins with the digest, the time and the datapaths. Twelve were
extracted. Datapaths 0 and 1 are the two 24-bit lanes of structure 0. Lane 1
has a regularity of 0.542, below ``min_regularity``, so it has no ``wns``
and is left as ``irregular`` while lane 0 is tried alone. Datapath 6 is
anchored to the SRAM ``g_result[0].u_bank``. Since the block meets timing,
every ``tns_share`` is 0, and the candidates are ranked by worst slack.
Five of the twelve datapath lines are shown:

.. code-block:: text

   sdp: done
   digest 82e19038e4738e5533beeb9075d62e983ace77eb159aa404745c9a2c384c6bbf
   time 65.3 s

   datapaths
   id       structure lane  width  cells  regularity wns      tns_share anchor    ordered-by
   0        0         0     24     957    0.708      166.971  0         -         cone,propagated,support
   1        0         1     24     995    0.542      -        -         -         cone,propagated,support
   6        5         0     32     116    1.000      257.164  0         g_result\[0\].u_bank pin
   10       9         0     32     96     1.000      405.034  0         -         pin
   11       10        0     12     30     0.833      540.948  0         -         pin

Of the nine candidates, seven were refused on their wire and gave no trial.
Datapaths 10 and 11 gave trials 1 and 2, and both were kept. Trial 1 moved
the 96 cells of its array and 20 displaced cells:

.. code-block:: text

   trial 1 arrays a1: kept, 1.9 s (plan 0.0 s, 116 cells moved, 169 nets estimated again), reserve 40 hold buffers, 1 endpoints with negative hold
     scene                  setup setup_after           tns     tns_after        hold  hold_after
     func_slow            166.971     166.971         0.000         0.000      12.149      12.149
     func_fast            577.013     577.013         0.000         0.000      -0.171      -0.171
     hostclk_slow         235.479     235.479         0.000         0.000      12.149      12.149
     hostclk_fast         640.978     623.876         0.000         0.000      -0.171      -0.171

The fast-corner setup slack of ``hostclk`` fell by 17.1 ps, which no rule
judges, and the slow-corner figures did not change. With no negative slack
at the slow corner the TNS rule does not apply and WNS stays zero, so on a
block that meets timing only the hold rules can undo a trial. The
confirmation on a scratch global route made two passes (one of its four
scene lines is shown):

.. code-block:: text

   confirmation
     route, 2 passes, 24.7 s
     scene                  setup setup_after           tns     tns_after        hold  hold_after
     func_slow            137.644     137.644         0.000         0.000      14.987      14.553

Each array lies in one band (bands 2 and 1), so neither is folded. The wire
table, of which four of nine lines are shown, tells why the other lanes were
refused. Lane 0 of structure 0 came out at 1.647 times its global-placement
wire, and only datapaths 10 and 11 stayed within 1.10:

.. code-block:: text

   arrays
   id       datapath trial  outcome          cells  bands        parts
   a1       10       1      kept             96     2            2:0-31(55836,68310 57024,85860)
   a2       11       2      kept             30     1            1:0-11(61236,46170 67662,54000)

   wire (weighted, um)
   datapath      derived       global   ratio
   0           25496.435    15476.397   1.647
   10          15881.894    14530.495   1.093
   4             210.271      189.736   1.108
   11           1546.529     1446.727   1.069

   cells left to the placer
     irregular       907
     shared_cell     647
     wire_longer     2354

Datapath 4 missed the limit of 1.10 by 0.008. In ``left.tsv`` the same
lanes appear cell by cell:

.. code-block:: text

   cell	datapath	reason	figure
   _4165_	1	irregular	0.542
   _4579_	0	wire_longer	1.648
   _5037_	1	shared_cell	0
   _5041_	2	shared_cell	32
   _5400_	4	wire_longer	1.109

The change list holds 225 commands: the header, 49 region boxes (32 for
``a1`` and 17 for ``a2``), two groups and 173 placements (126 array cells and
47 displaced cells). Each box covers one row of an array's cells and
padding, so the part of ``a1`` that spans 65 rows becomes 32 boxes of one row
each:

.. code-block:: text

   sdp::replay_region sdp_a1 55836 68310 57024 68580
   sdp::replay_region sdp_a1 55836 73710 57024 73980

Replayed on the start in a fresh process, the list gave every instance the
location, orientation and status of the run's result, and the same 49
region boxes and two groups of 96 and 30 cells. On the start of an earlier
build of the reduced vu it was refused:

.. code-block:: text

   sdp: replayed 225 commands from .../sdp/changes.tcl
   SDP-008: .../sdp/changes.tcl is for database 82e19038e4738e5533beeb9075d62e983ace77eb159aa404745c9a2c384c6bbf, this one is b8fbd1af19c358d1885848daa1e8a051f617c9e14f553e9d9612ea57b19e26a8

The downstream flow was run as in ``flow/vu/ci_sdp.sh`` (``3_4_place_resized``
through ``5_1_grt`` with ``VU_GUARD`` set to ``tcl/sdp.tcl``) and took
186 s. The guard ran around each of the three commands of detailed placement,
twice in the tree stage and twice in global routing. No new buffer lay in
an array region in this block, so none was adopted:

.. code-block:: text

   guard: detailed placement runs inside sdp::guard_begin and sdp::guard_end
   guard: 126 array cells locked, 0 of 0 buffers in array regions adopted, 0 group cells without room released

On ``5_1_grt.odb``, ``check_placement -verbose`` reported nothing,
``sdp::integrity -out`` found every array cell on its planned site, and the
global route had no overflow (the last three figures of its total line):

.. code-block:: text

   array         cells on_site share
   sdp_a1           96     96 1.0000
   sdp_a2           30     30 1.0000
   all             126    126 1.0000
   integrity: 1.000000
   Total           988744         33582            3.40%             0 /  0 /  0

A second run with ``max_trials 1`` and ``confirm none`` added to a copy of
the configuration stopped after trial 1. The candidates after it were left
as ``not_tried``, each with its place in the candidate order (datapath 4 is
the seventh candidate):

.. code-block:: text

   max_trials reached after 1 trials, later candidates not tried
   _5367_	4	not_tried	7
   _7251_	3	not_tried	9

Two errors were provoked to show their form. A setting misspelt as
``wire_shares`` in a copy of the configuration stopped the run on the start
before any edit, and a run on the tool's own result database was refused
because that database already holds the arrays' regions:

.. code-block:: text

   SDP-006: ../errors/bad3.cfg:10: unknown setting 'wire_shares'
   SDP-013: the database already holds region sdp_a1

In both cases ``report.txt`` held ``sdp: error SDP-006`` (or ``SDP-013``),
``digest -`` and the message.

The example shows the mechanics on a block that meets timing. It shows no
TNS gain, because there was none to gain, and the full vu's figures are
recorded with their runs.

Worked example on the reduced lsu
=================================

The reduced lsu has two 16-bit lanes and two store buffer entries in the
first netlist's die, with its four SRAM banks, at the first netlist's
9.3 ns clock. It meets that clock with room to spare, so the CI
configuration ``flow/lsu/ci/sdp.cfg`` sets ``candidate_fraction 1`` and no
setup target. The start was built by the CI script from the files of
``c84c823`` (sha256 ``27850d4d...5b898``), and the tool ran on it at
``930e229`` with two threads on a loaded machine.

.. code-block:: sh

   flow/lsu/ci.sh build/ci-lsu
   LSU_NETLIST=ci flow/lsu/flow.sh sdp build/ci-lsu/sdp \
     build/ci-lsu/start/results/ihp-sg13g2/lsu/base/3_3_place_gp.odb flow/lsu/ci/sdp.cfg

The CI script builds the start (6,460 cells at placement, 31.7% of the
core), requires positive setup slack at both corners, and checks the
constraints by ``signoff --early``:

.. code-block:: text

   func slow setup_wns_ps 882.7
   SIGNOFF PARTIAL lsu-ci (not signed off): 3 passed; not applicable: lock, placement; ...

The tool kept every trial:

.. code-block:: text

   sdp: 14 of 14 trials kept, 2062 datapath cells left to the placer

The report's first trial and its final timing read:

.. code-block:: text

   trial 1 arrays a1: kept, 0.6 s (plan 0.0 s, 135 cells moved, 204 nets estimated again), reserve 12 hold cells, 477 endpoints with negative hold
     scene                  setup setup_after           tns     tns_after        hold  hold_after
     func_slow            925.301     925.301         0.000         0.000    -672.089    -672.089
     func_fast           3597.436    3597.436         0.000         0.000    -280.716    -280.716

   final timing against the start, placement parasitics
     scene                  setup setup_after           tns     tns_after        hold  hold_after
     func_slow            925.301     561.030         0.000         0.000    -672.089    -644.877
     func_fast           3597.436    3579.212         0.000         0.000    -280.716    -269.943

The worst slack falls by 364 ps and still meets the clock, so every rule
holds. Among the kept datapaths are the request stage's store data and
offsets (``s0_wdata``, ``s0_offset``), the alignment (``a_data``), the
crossbar's bank words (``u_xbar.bank_din``, ``u_xbar.bank_bm``) and the
forwarded data (``d_forward_data``, 64 bits). The reserve counts the hold
cells that the kept cells' SRAM inputs need.

``flow/lsu/ci_sdp.sh`` takes this result through the flow's placement,
clock tree and global routing with the guard, and checks that every array
cell is still on its planned site and that global routing leaves no
overflow. It runs in CI, where the clean run at ``f03ae4b`` read:

.. code-block:: text

   sdp: 14 of 14 trials kept, 2062 datapath cells left to the placer
   lsu-ci-sdp: the tool took 47 s
   lsu-ci-sdp: placed, clocked and globally routed in 186 s
   integrity: 1.000000
   lsu-ci-sdp: passed in 187 s, overflow 0

A local run of the same script on the same start logged in detailed placement:

.. code-block:: text

   guard: detailed placement runs inside sdp::guard_begin and sdp::guard_end
   guard: 1078 array cells locked, 0 of 6 buffers in array regions adopted, 0 group cells without room released

The lsu's floorplan leaves out the rows under the lower banks and their
channel, so its lowest row lies above the core's lower edge. OpenROAD's
region check counts rows from that edge, and would look for each array cell
too high (the README, Known issues); the guard raises the core's lower
edge to the lowest row around detailed placement, antenna repair and
placement checks and puts it back after, and the final stage takes the
tool's groups and regions off the design (``sdp::release_arrays``), so that
sign-off's placement check on the final database does not meet the fault.
Nothing else is needed in the flow's own scripts beyond the two hooks.
