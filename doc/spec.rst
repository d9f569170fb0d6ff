====================================
sdp structured datapath placement
====================================

sdp takes a block after global placement, finds its bit-sliced datapaths from
connectivity, and places the timing-critical ones as aligned, row-legal arrays.
Timing repair, detailed placement, clock tree synthesis and routing then run as
in the stock flow. In OpenROAD-flow-scripts terms the start is
``3_3_place_gp.odb`` and the result takes its place as the input of
``3_4_place_resized``.

The tool has a front end in Tcl, which runs inside ``openroad`` on the loaded
design, and an engine in C++17, which runs as its own process. The front end
writes a snapshot of the design, the engine reads it and returns a plan, and
the front end applies the plan, times each trial and writes the outputs. The
installed OpenROAD has no headers or libraries to link against, so the two
parts meet only through these files.

Flow of one run
===============

#. The front end reads the configuration, loads Liberty for each corner and
   the SDC of each mode as timing scenes, and checks the design (rows, placed
   instances, masters, names).
#. It saves the state that the run may touch (location, orientation and status
   of every instance, the lists of regions, groups and blockages).
#. It times all scenes on a scratch repair (see `Selection`_) and writes the
   snapshot.
#. It starts ``sdp-engine session`` on the snapshot and reads the prologue:
   the site model, the extraction, the ranked candidates and the cells of the
   datapaths that are not tried.
#. For each trial it asks the engine for the next structure, moves the
   trial's array cells and displaced cells, times all scenes and tells the
   engine to keep or undo the trial, up to ``max_trials`` trials.
#. It times the final state again and drops arrays, last kept first, until the
   acceptance rules hold against the start, then ends the session and undoes
   the scratch repair.
#. It confirms the kept selection on a scratch global route, and with
   ``confirm tree`` on a scratch clock tree as well, and drops arrays, last
   kept first, until the rules hold there too (see `Confirmation`_).
#. It places the kept trials again, checks the legality of the cells that it
   placed, creates a region of tight boxes and a group for each kept array
   (see `Legalization guard`_), and writes ``sdp.def``, ``changes.tcl``,
   ``report.txt`` and ``left.tsv``.

An error at any step restores the saved state, destroys every region, group
and blockage that the run made, writes no output other than ``report.txt``
with the error, and raises a Tcl error whose message starts with the error
code (see `Errors`_).

Commands
========

.. list-table::
   :header-rows: 1

   * - command
     - where
     - does
   * - ``sdp::run -config FILE -out DIR``
     - openroad
     - the whole job on the loaded design
   * - ``sdp::extract -config FILE -out DIR``
     - openroad
     - snapshot, extraction and report only, no edit
   * - ``sdp::replay FILE``
     - openroad
     - applies a change list to the start database
   * - ``sdp::guard_begin`` and ``sdp::guard_end``
     - openroad
     - the legalization guard around a downstream detailed placement
   * - ``sdp::integrity [-out FILE] [-check]``
     - openroad
     - share of array cells still on their planned sites
   * - ``sdp::release_arrays``
     - openroad
     - takes the tool's groups and regions off the design after the last placement step
   * - ``sdp-engine sites SNAPSHOT [-o FILE]``
     - shell
     - site model only
   * - ``sdp-engine extract SNAPSHOT [-o FILE]``
     - shell
     - site model and extraction
   * - ``sdp-engine plan SNAPSHOT [-o FILE]``
     - shell
     - site model, extraction, ranking and array plans of every trial
   * - ``sdp-engine session SNAPSHOT``
     - shell
     - the same, one trial at a time on request, over standard input and
       output

The front end is loaded with ``source tcl/sdp.tcl``, which finds the engine
binary through the environment variable ``SDP_ENGINE`` or, if that is unset,
at ``build/cmake/engine/sdp-engine`` relative to the repository. The engine writes
to standard output unless ``-o`` is given, exits 0 on success, and on error
prints one line ``sdp-engine: SDP-NNN: message`` to standard error and exits
with status 2.

``sdp-engine session`` plans trials one at a time against the current state
and reads one command a line from standard input. At start it builds the site
model, the extraction and the ranking, writes the plan prologue (see `Plan
format`_) and then a line ``ready``. Each answer ends with a line ``end``.

.. list-table::
   :header-rows: 1

   * - command
     - answer
   * - ``next``
     - the records of the next candidate structure in rank order, planned
       against the current state: ``trial`` (only when at least one lane got
       an array), ``array``, ``part``, ``cell``, ``displace``, ``wire`` and
       the ``left`` records of its cells (``no_fit``, ``shared_cell``,
       ``wire_longer``). When no candidate remains, or ``max_trials`` trials
       have been answered, the answer is ``done``.
   * - ``keep``
     - the last answered trial holds its array and displaced sites for later
       trials. Answer ``ok``.
   * - ``undo``
     - the last answered trial releases them. Answer ``ok``.
   * - ``quit``
     - exit 0, as at the end of input

``keep`` or ``undo`` decides the trial of the last ``next`` whose answer had
a ``trial`` record, once. Either without such a trial pending is an error
(``SDP-007``), as are a ``next`` while a trial is pending and an unknown
command. Blank lines are ignored. On any error the session writes one
line ``error SDP-NNN: message`` to standard output and the usual line to
standard error, and exits with status 2. Trial numbers count from 1 over the
trials answered, and array numbers from ``a1`` over the whole session.

``sdp-engine plan`` gives the same records as a session that keeps every
trial: the prologue without ``ready``, then the answers of every ``next``
without their ``end`` lines, up to ``max_trials`` trials, then ``end``.

Configuration
=============

The configuration is a plain text file read by the front end, one statement a
line. Blank lines and lines starting with ``#`` are ignored. Paths are relative
to the configuration file's folder, and ``$NAME`` or ``${NAME}`` is replaced by
the environment variable of that name (an unset variable is an error). A path
may hold ``*`` and ``?``, and a pattern that matches nothing is an error.

.. code-block:: text

   sdp-config 1
   corner slow slow $FLOW_HOME/platforms/asap7/lib/NLDM/*RVT_SS*.lib* ...
   corner fast fast $FLOW_HOME/platforms/asap7/lib/NLDM/*RVT_FF*.lib* ...
   mode func ../flow/vu/func.sdc
   mode hostclk ../flow/vu/hostclk.sdc
   param candidate_fraction 0.05

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``sdp-config 1``
     - first line, format version
   * - ``corner NAME ROLE FILE...``
     - a timing corner, ROLE ``slow`` or ``fast``, with its Liberty files
       (macros' views included). Exactly one corner of each role.
   * - ``mode NAME SDC``
     - a timing mode and its SDC. At least one mode.
   * - ``param KEY VALUE``
     - a setting from the table below
   * - ``rc FILE``
     - a Tcl file that sets the wire resistance and capacitance
       (``set_layer_rc``, ``set_wire_rc``) for placement-based parasitics,
       sourced after the scenes are defined. Without it every scene must
       already have wire RC, or the run stops (``SDP-005``).
   * - ``route FILE``
     - a Tcl file sourced before each scratch global route of the
       confirmation, for the flow's layer adjustments. Without it the route
       takes the routing layers stored in the database and no adjustment.
   * - ``tree ARGUMENT...``
     - the arguments of ``clock_tree_synthesis`` for the scratch clock tree
       of ``confirm tree`` (the flow's buffer list and clustering). Without
       it the tree takes the tool's defaults.

A scene is one corner with one mode, named ``MODE_CORNER``. Two corners and two
modes give four scenes. The configuration names no instance, net or block, so
the same file serves after a netlist drop. Settings that must differ between
kits (site size, row height, grid, tap pattern, pin layers) are read from the
database and never from the configuration.

.. list-table:: Settings
   :header-rows: 1

   * - key
     - default
     - meaning
   * - ``candidate_fraction``
     - 0.05
     - a datapath is a candidate when its worst setup slack in any scene is
       below this fraction of the period of its capturing clock
   * - ``hold_floor_fraction``
     - 0.05
     - the hold floor is minus this fraction of the period
   * - ``padding_fraction``
     - 0.20
     - free sites kept to the right of each array cell, as a fraction of its
       width, rounded up, at least one site; 0 keeps none
   * - ``trial_budget_s``
     - 30
     - aim for one trial; a longer trial is reported, not stopped
   * - ``max_trials``
     - 40
     - trials beyond this are not run (reason ``not_tried``)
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
     - half-height of the origin search window, in rows
   * - ``search_sites``
     - 400
     - half-width of the origin search window, in sites
   * - ``scratch_repair``
     - 1
     - time the start and each trial after a scratch ``repair_design``
   * - ``wire_guard``
     - 0
     - 1 tries an array origin only where its weighted wire is no longer than
       at global placement (see `Array placement`_)
   * - ``stage_split``
     - 0
     - 1 ends every datapath at its register words, so that each pipeline
       stage is a datapath of its own (see `Datapaths and lanes`_)
   * - ``array_method``
     - derived
     - ``derived`` derives each array from the lane's global placement,
       ``grid`` keeps the earlier grid method (see `Array placement`_)
   * - ``wire_share``
     - 0.10
     - a derived array whose weighted wire exceeds (1 + ``wire_share``)
       times that of its cells at global placement is left as
       ``wire_longer``
   * - ``track_margin``
     - 4
     - tracks added beyond a lane's global-placement footprint on each side
       of the bit axis, a whole number
   * - ``packed_shape``
     - 0
     - 1 also lays out every free lane with bits up the rows in the packed
       shape, which is kept where its weighted wire is the least (see
       `Derived arrays`_)
   * - ``confirm``
     - route
     - ``none``, ``route`` or ``tree``: how the kept selection is confirmed
       after the last trial (see `Confirmation`_)
   * - ``slice_tiers``
     - 1
     - 1 staggers the slices of a lane with bits along the row over tiers of
       rows when its widest padded cell is wider than the pin pitch, 0 keeps
       one tier (see `Derived arrays`_)
   * - ``hold_reserve``
     - 1
     - 1 widens the padding of a cell that drives a macro input short of
       hold by the hold cells that the input needs (see `Selection`_)
   * - ``handoff_legalize``
     - 0
     - 1 legalizes every cell outside the kept arrays before the result is
       handed to the flow (see `Hand-off legalization`_)
   * - ``setup_target_fraction``
     - 0
     - above 0, trials, the final state and the confirmation judge setup
       against a target slack of this fraction of the capturing clock's
       period, at most 0.5 (see `Selection`_)

An unknown statement or key, a value out of range, a corner role given twice or
missing, and a mode without an SDC are errors (``SDP-006``).

Site model
==========

The site model is built from the database alone. It reads the database units,
the manufacturing grid, the sites (width, height, symmetry), the rows (origin,
orientation, site count and step), hard placement blockages, macros with their
halos, fixed cells (taps and endcaps) and the power-grid vias that land on the
followpins.

Rows are sorted by y. Several row records at one y (a row cut by a macro)
share one row index, and their sites count from the leftmost origin at that
y. Rows at one y with different orientations or site grids, a row step other
than the site width and a row origin off the grid are unsupported
(``SDP-013``). Rows offset by a fraction of a row height are ``SDP-003``. Every row must use one site of one height; more than one
row height or hybrid rows stop the run (``SDP-003``). Rows whose orientation is
neither N nor FS stop the run as unsupported.

Bands
-----

A band is a stack of adjacent rows with the same x-extent. Bands are cut only
where every row is cut: at row ends, at macros and their halos, and at hard
blockages that cover the full height of a row. The x-extent of each row is
first split into segments by macros, halos and full-height hard blockages.
Segments of adjacent rows with equal extent then join into one band. An array
is always placed inside one band, so it never straddles a gap.

Masked sites
------------

Taps, endcaps, other fixed standard cells, partial-height blockages and
power-via keep-outs differ from row to row (ASAP7 taps alternate by 25 um
between N and FS rows), so they are masked sites inside a row, never band
edges. A masked site takes no array cell. A cell that meets a masked site moves
past it within its row.

A via keep-out is derived from geometry at every power via. For each via stack
whose footprint meets a row, the keep-out is the stack's bounding box on each
layer that it occupies. Only logic masters count for this rule, and an overlap must have positive
area. A master in a given orientation may not take a site
where one of its signal pin shapes, on a layer that the stack occupies or on
the routing layer directly below the stack's lowest layer, overlaps the
keep-out box. Routed stock runs check this rule. They never add or remove
single locations.

Orientation
-----------

Every legal orientation follows from the row and the master's ``SYMMETRY``.
A cell in an N row is N, or FN when mirrored about a vertical axis, which needs
symmetry Y. A cell in an FS row is FS, or S when mirrored, which also needs Y.
R90 and its kin are never used. Every written coordinate is a whole number of
sites from the row origin and a multiple of the manufacturing grid.

Physical-only masters (LEF classes ``CORE WELLTAP``, ``ENDCAP *``,
``CORE SPACER``, ``CORE ANTENNACELL`` and fill) need no Liberty and are
obstacles only. A logic master without Liberty stops the run (``SDP-004``). A
cell wider than every band stops the run (``SDP-009``).

Extraction
==========

Extraction reads connectivity, masters, Liberty functions and geometry. Names
serve only as keys, and no result may depend on the order of instances or nets
in the database.

Control nets
------------

Clock and reset nets come from the Liberty pin roles: a flop's ``clocked_on``
pin and its ``clear`` and ``preset`` pins, followed back through buffers and
inverters. Enables and selects come from Liberty functions. The enable of a
flop is found by following its D input back to a gate one of whose inputs,
when set to one value, makes the gate's output equal the flop's own Q (ASAP7
has no enable flop, and each enable is a recirculating AO or mux gate). The
select of a mux-like gate is the input whose two cofactors pass one data input
or the other. Control nets are never treated as data, and a net that feeds the
control pins of more than ``min_width`` cells is a control net.

Words
-----

#. Registers with the same clock, reset and enable signature form candidate
   groups. Each group is split into words by pipeline stage and by connected
   data cones, with control nets and broadcast words removed, so that the
   accumulators of eight lanes in step form eight words, not one.
#. The pins of a macro form words by the master's bus name and index (for
   example ``rd_out[0]`` to ``rd_out[31]``), which are library data that
   instance renaming does not touch. Pins tied to constants are dropped.
#. The placed I/O pins of one side and direction with one bus name form a
   word, ordered by bus index. A macro word is ordered by position along its
   edge and turned so that its lowest bus index is bit 0.

The pipeline stage of a register is its number of register steps from the
nearest port or macro pin, raised to one more than the stage of every
register that it reads. A read inside a feedback loop adds no step, and
neither does a read between two registers that both hold their own value (the
lower bits of an accumulator, an enabled register that reads another), so
every bit of an accumulator is on one stage. A sum register that also reads
a carry-in port is therefore a stage after its operand registers and is never
split in one group with them.

Inside a group, a bit that another bit reads is its peer when everything else
that it reads is read by the reader too (the lower bits of an accumulator or a
counter), and peers that hold their value join one word. Any other bit of the
group is read like a bit of a source word, so operands and a sum that share
an enable and a stage still come out as three words. Registers that each copy
one distinct bit of a source word form one word. Where that source is itself
a plain copy that later splits by what it feeds (one register of a port bus
that spans two lanes), its readers join only where they read alike besides.

A result that no register reads (a product kept as a net) forms an ``arith``
word when the supports of its bits nest and cover the low bits of each source
word. Below the lowest of those bits the word takes, bit by bit, the gate that
feeds the following logic with the next smaller support. An input of that
logic that belongs to no word (a clear or carry-in bit) is ignored here.

Bit order
---------

#. Macro pins are ordered by their position along their edge.
#. Arithmetic outputs are ordered by support inclusion: bit k of a sum or
   product depends on a strict superset of the input bits of bit k-1.
#. Where supports are equal (the upper half of a product), ties are broken by
   forward cones: bit k reaches a following adder's bits k and above, a strict
   superset of what bit k+1 reaches. Without a following adder, inclusion
   among the internal carry nets decides.
#. Carry chains give order directly.
#. Order then propagates through bit-aligned connections, where bit i of one
   word feeds only slice i of the next.
#. A word that is still unordered takes the order of its cells along the array
   axis in global placement, and the report says so (``ordered-by
   placement``).

Slices and stages
-----------------

A cell between words is assigned the lowest-order destination bit in its
forward cone (up to ``cone_depth`` levels), checked against the highest-order
source bit in its backward cone. Partial-product cells thus land in the column
of their weight. A cell is shared (decoders, carry-lookahead roots, control)
when the destination bits that it reaches within two levels of its nearest one
span more than half the word, when it reads a source bit more than two above
its destination bit, or when it reaches no destination within ``cone_depth``.
A ripple carry, which reaches every higher bit over many levels, therefore
stays in its own slice. A cell that serves several datapaths is shared in
each. How shared cells are placed is given under `Array placement`_.
The stage of a logic cell is its logic level from the nearest register, port
or macro pin behind it, so in a datapath anchored to a macro the logic behind
the anchor's pins counts outward from them. A register bit takes the stage
after the logic in front of it, or stage 0 when no member or boundary word of its datapath feeds
it.

Datapaths and lanes
-------------------

A datapath is a set of words and slices bounded by registers, macros and
ports.

* A word that feeds several register-bounded cones of the same signature (a
  broadcast operand, a bank crossbar, a write-back bus) is a boundary between
  datapaths and never a member, so eight lanes fed by one scalar operand stay
  eight datapaths. It is a boundary only where the cones fall apart without
  it. Cones of one signature end in register words of one clock, reset,
  enable and pipeline stage. Below a register word their widths may differ,
  so an operand decoded for an 8-bit and a 6-bit adder bounds both adders.
  Below a macro or a register file they must also have one width, so that an
  SRAM read by a lane operand and by a wider host read register stays the
  anchor of the lane.
* Before that rule is applied, entry words are grouped into one register-file
  datapath, with its read multiplexers, where they meet bit for bit in the
  same read multiplexers, share a write word and hold their value between
  writes. The boundary rule then applies only to the read outputs, so a
  two-port register file keeps its storage flops. Lanes that share an operand
  and one result multiplexer hold no value, so they stay lanes.
* Datapaths are lanes of one structure when their member words have equal
  widths and kinds and at least 75% of their cells' Liberty functions are
  shared (60% when they also share their boundary words). Flat synthesis maps
  equal lanes to different gates, so equal canonical signatures are too
  strict a test.

By default a datapath runs through its registers, so a multiply-add lane with
its operand, product and accumulator registers is one datapath. Its stages
then share columns, because every stage counts its levels from its own
registers. With ``stage_split 1`` a register word joins only the logic in
front of it. The register words that feed it are its boundaries, while port
and macro words still join the datapath that they feed, so an operand
register read from an SRAM keeps the SRAM as its anchor. The lane then falls
into one datapath per stage (operand, product, accumulator). A register
file keeps its entries together in either case.

A cell that reaches the members of one datapath forward belongs to that
datapath, and only a cell that reaches none of them, or the members of
several, is owned by the datapath whose members it reads. Without the split
the order is the reverse, so read logic stays with the word that it reads.
Under the split, read multiplexers that end in a read-data register therefore
belong to that register's datapath, and the entry words are its boundaries.
A cell that finds no single owner either way (a result multiplexer that reads
three lanes) is shared by every datapath that it serves.

Two stores of different depth that are written from one word and read
through one shared multiplexer form one register-file datapath. This is the
intended result of the rules above, and it is how the scalar register file
and the program store of vu come out, since one host read port reads both.
The shared multiplexer joins bit i of every entry of both stores, so one
array of bit slices holds both, and each store's own read port stays inside
that datapath. Neither store bounds the other, because entry words are
grouped before the boundary rule applies, and the write word does not cut
them apart, because it feeds them as one register file.

Each datapath carries its width, its share of assigned cells (assigned cells
over all cells in its cones), and its regularity: the share of slices whose
cell count lies within half and twice the median slice.

Array placement
===============

An array is a set of slices with its bits along the axis on which its
anchor's pins spread. The anchor is the macro whose pin word the datapath
contains, or none.

* Pins on a left or right edge spread up the rows, so bits run up the rows.
  Pins on a bottom or top edge spread along the sites, so bits run along the
  row. Without a macro anchor, bits run up the rows.
* Each cell keeps ``padding_fraction`` of its width, rounded up to whole
  sites and at least one site, free to its right as the reserve for repair.
  Padding skips masked sites. A ``padding_fraction`` of 0 keeps no reserve,
  so the hold-buffer reserve of a trial is then zero.
* A cell that meets a masked site moves past it within its row.
* Cells take the orientation of their row (N or FS), or the mirrored one (FN
  or S) in a mirrored copy. Lanes are never rotated.

Two methods are provided. ``array_method derived``, the default, derives
each array from the lane's own global placement. ``array_method grid`` keeps
the earlier method, which drops a bit grid or a cluster at one origin inside
one band, so that earlier runs reproduce. On the full vu the grid method gave
product and accumulator arrays with 1.2 to 3.2 times the weighted wire of
global placement, because global placement spreads a lane over the middle
band and several channels between SRAMs and interleaves each adder with the
flops that feed it.

Derived arrays
--------------

The weight of a cell is its criticality, 1 + 9c, where c = (f P - S) / P is
held between 0 and 1, f is ``candidate_fraction``, S is the worst setup slack
through the cell and P is the shortest clock period of the scene's mode. The
largest value over the slow scenes counts. The same weights serve the
assignment cost, the wire figures and the order of displaced cells.

**Tracks.** A track is a row (bits up the rows) or a site column (bits along
the row) of one band. The footprint of a lane is the bounding box of its
slice cells' outlines at global placement and, for an anchored lane, of its
slice pins. An anchored lane's box also reaches across the bit axis into
the channel beside its pins, up to the near edge of the nearest band beyond
the pin edge plus twice the lane's widest padded slice (bits up the rows),
or plus twice the largest number of cells in a slice times the number of
tiers (see below), in rows (bits along the row). Its cells may all lie on
the macro's other side, and the channel then still holds a slice in one
track. Along the bit axis the footprint is extended by ``track_margin``
tracks on each side. For an anchored lane with bits along the row the
extension is at least half the lane's widest padded slice, in sites, so that
the outermost slices can centre on their own pins. Every band that this
extended box overlaps contributes the rows (or site columns) that lie inside
the box, each clipped across the bit axis to the box. Tracks are ordered by
band (bands by lowest row, then x, for bits up the rows, and by lowest site,
then row, for bits along the row), and within a band along the bit axis. For
a lane whose bits run down the rows (an anchor whose bit 0 pin is its
highest, or a free lane whose slice centroids fall as the bit rises) the
order is reversed. A track with no usable site is left out of the sequence,
so tracks that a cut, a macro, its halo or a blockage removes are skipped.

The usable sites of a track are its sites that are not masked and are held
neither by a kept array (its cells and padding), nor by a cell displaced in a
kept trial, nor by an earlier lane of the same trial.

**Slice assignment.** Slices are assigned to tracks in bit order by a
least-cost ordered assignment (dynamic programming over slices and tracks).
Slice s starting on track t takes span(s, t) consecutive tracks, the fewest
that hold its cells with their padding past masked and held sites, by the
packing rule below. The tracks of one slice must lie in one band, so a slice
cannot start where its span would leave the band. A slice without cells
takes one track. Slice s + 1 starts at or after the end of slice s, and the
last slice ends within the sequence. The assignment with the least total
cost is taken, and of equal totals the one whose start tracks, compared from
bit 0 upward, are earliest.

The cost of slice s on its tracks is the sum over its cells of the cell's
weight times its distance from the nearest of those tracks. The distance is
measured from the cell's centre at global placement to the track's centre
line: the distance across the track's axis to the centre line plus the
distance along it to the track's nearest end (zero inside). For an anchored
lane the cost adds two terms for the slice's own pin, each times twice the
sum of the weights of the slice's cells. The first is the pin's distance,
measured the same way, to the nearest of the slice's tracks. The second is
the die's half-perimeter times a count of whole tracks. With bits up the
rows it is the fewest whole row heights between the pin and the centre line
of one of the slice's tracks. With bits along the row it is the number of
site widths, rounded up, by which the pin lies more than half a pitch from
the middle of the slice's span, where the pitch is the median distance
between neighbouring pins of the anchor word along its edge. A slice outside
these bounds costs more than its cells could gain anywhere. Wherever the
channel beside the pins has room, every slice of an SRAM lane therefore
lies within one row of its pin (bits up the rows), or has the middle of its
span within half a pitch of its pin (bits along the row). A slice of one
cell whose padding is no wider than the pitch then has the cell's centre
within one pitch of its pin along the edge. Pin alignment is one term of
the cost, not a separate search. The cost written in the plan leaves out
the second term.

A slice takes at most 64 tracks. Its span is found by trying in turn the
fewest tracks whose usable sites hold its padded width and the next three,
then by a binary search up to 64 tracks or the band's end.

When no assignment is feasible, the box is widened by half its width and
half its height on each side and the tracks are formed again, up to four
times. A lane that still has no feasible assignment is left as ``no_fit``,
with the widest band whose tracks were used, in sites.

**Tiers.** With bits along the row, the widest cell of a slice with its
padding can be wider than the pin pitch (an IHP flop with reset is 27 sites
against a 23-site data pin pitch). Slices side by side on one row would then
drift further from their pins with every bit. The slices of such a lane are
staggered over k tiers of rows, where k is the padded width in sites of the
lane's widest cell divided by the pitch in sites, rounded up, and slice i
lies in tier i mod k. Neighbouring slices then share columns in
different rows, and each stays within one pitch of its own pin.

* In each band, the rows that the box covers are cut into k tiers of equal
  height, tier 0 nearest the pins. The rows left over go to the tier
  furthest from the pins. A band with fewer rows in the box than k gives no
  tracks.
* A track of a tier is a site column over the rows of that tier, and its
  usable sites are counted on those rows only, so the capacity of a column
  is counted per tier.
* Each tier has its own ordered assignment of its own slices over its own
  tracks, by the rules above. The order rule and the spans therefore apply
  among the slices of one tier, and slices of different tiers may take the
  same columns. A lane is feasible when every tier is. Otherwise the box is
  widened as above, with every tier cut again.

With k of 1 the lane has one tier, as with bits up the rows. The setting
``slice_tiers`` (default 1) enables the tiers, and ``slice_tiers 0`` keeps
one tier whatever the widths. The padded width includes the hold reserve
of `Selection`_, so a register that drives an SRAM input short of hold can
take more tiers than its padding alone would need.

**Strips.** Global placement often packs several bits of a free lane into
one row, or spreads each bit over many rows. A free lane whose bits run up
the rows is therefore also laid out in strips, in which slices lie side by
side along the row. The box (as for tracks, without widening) is cut in
each band into strips of h rows, starting at the first row in bit
direction, and each strip into sub-tracks of w sites. The sub-tracks stand
in for tracks in the assignment and along the slice. They are ordered band
by band in bit direction, strip by strip, and within a strip along the row,
with the direction reversed in every other strip of the band (serpentine).
Consecutive sub-tracks therefore always touch, so the carry between
neighbouring bits stays short and a slice that wraps into the next strip
stays in one piece, where a raster order would split it across the box.

The width w is the larger of two figures, each rounded up: the strips
times the sites of the box in each band, summed over the bands and divided
by 1024, and the sites of the widest padded slice divided by 32 h.
The distance of a point to a sub-track more than one row high is measured
to its outline in y instead of its centre line. In a strip a slice takes at
least as many sites along the row as its widest padded cell and as its
padded width over h, rounded up. A strip layout whose slices cannot all get
that many sites in the box is not tried. Spans start as the fewest
sub-tracks with that many sites along the row and enough usable sites. The
assignment is solved, each slice that it takes is packed at its start and
its span raised to the packing rule where needed, and the assignment is
solved again, until every slice taken fits.

Whole tracks come first, and their array is kept wherever it passes the
``wire_longer`` rule below, so that a lane whose slices fill whole rows
keeps them. Otherwise strips of 1 row and of a quarter, a half and all of
the rows of the lane's footprint (rounded up) are tried, each starting at
either end of the row. Of the feasible layouts, whole tracks included, the
one whose array has the least derived weighted wire is kept, and of equal
figures the first in that order, left before right. Anchored lanes and lanes
whose bits run along the row take whole tracks only.

**Packed shape.** A derived slice takes whole tracks or sub-tracks, so a
lane that global placement packs as a plane (a multiplier of about 90 cells a
bit, several bits to a row) is stretched along its bit axis by every track
and strip layout. On the full vu every product lane came out 2.4 to 3.2
times its global-placement weighted wire. With ``packed_shape 1``, a free
lane whose bits run up the rows is also laid out in the packed shape, which
keeps the lane's plane instead of its slices and only makes it legal:

* The middle of the lane is its median cell centre at global placement, in x
  and in y (the upper of the two middle values for an even count). A cell's target is its global-placement centre pulled towards
  the middle by a factor f, for f = 1, 0.9, 0.8 and 0.7 in turn.
* Cells are placed one at a time, by weight (largest first), then by the
  distance of the target from the middle (nearest first), then by name.
  The target's lower-left corner is snapped to the nearest row and site.
  Each cell takes the usable site (as for tracks) with room for its width
  and padding, clear of power-via keep-outs and of the lane's cells placed
  before it, whose distance from the snapped corner is least, counting
  rows times the row height plus sites times the site width, within 12
  rows and 600 sites. Of equal distances the row nearer the snapped corner
  wins, then the lower row, then the site to the left. A cell takes the orientation of its row. A factor at which
  some cell finds no site is dropped.
* Of the factors, the one with the least weighted wire is the packed
  layout, the first of equal figures. It is kept when its weighted wire is
  less than that of every track and strip layout of the lane.

A packed array is written with axis ``packed``, one part per band that holds
its cells, in order of the part's lowest bit, and each part gives the lowest
and highest bit of its cells, so the bit ranges of parts may overlap. Its
cost is the sum over its cells of the cell's weight times the distance in x
plus y between the centre of its site and its centre at global placement. It has
no tracks, so no later lane is placed as its mirrored copy. Anchored lanes
and lanes whose bits run along the row never take the packed shape, so the
pin alignment of SRAM lanes is kept. The ``wire_longer`` rule applies to the
packed shape as to any derived array.

**Folding.** Because removed tracks are skipped, an array can fold across a
cut. A part is a maximal run of slices, consecutive in bit order, whose
tracks lie in one band. Every part is row-legal inside its band, no part
straddles a cut, and the bit order runs on from one part to the next.

**Along the slice.** With bits up the rows, the cells of a slice are split
among its tracks in order of global-placement y, lowest y to the track
lowest in the sequence, each track taking a share of padded width in
proportion to its usable sites. Within a track the cells keep their
order of a target x (cells at the same target by stage, then name), and each
is placed on the usable site nearest its target that keeps every later cell
of the track in room, pushed right past masked, held and taken sites and
power-via keep-outs. The target is first the cell's global-placement x. Three
passes then set each target to the median, over the cell's nets, of the
middle in x of the net's other pins (the lane's cells where they are placed)
and place the slices again on the same rows. With bits along the row, the
cells of a slice are split among the rows of its site columns in the same
way by global-placement y, and in a strip among the rows of its sub-tracks,
each row over the sites of the slice's sub-tracks in it. Where a cell
overruns its share of a short row, each row in turn takes the cells in
order of y while its usable sites hold their padded width. The packing rule
for span(s, t) is the first placement with every cell pushed as far left as
it goes.

**Wire figures.** The weighted wire of a lane is the sum over the signal
nets of its slice cells, clock, reset, control and nets of more than 64 pins
excluded, of the net's weight times its half-perimeter length over pin
positions (cell centres, macro pin centres and placed ports). The weight of a
net is the largest weight of the lane's cells on it. The derived figure has
the lane's cells on their array sites and the global figure has them at
global placement, and in both every other cell is where the current state
holds it (on its kept array site, on its site in an earlier lane of the
trial, or at global placement). Every lane that gets a derived array has a
``wire`` record with both figures in um. A lane whose derived figure exceeds
(1 + ``wire_share``) times its global figure is not placed, and its slice
cells are left as ``wire_longer`` with the ratio as their figure. A global
figure of zero admits only a derived figure of zero.

**Lanes.** Lanes of one structure are placed in order of their share of
slow-corner TNS, largest first, each from its own global placement, since
lanes that global placement spread over different channels cannot share one
shape. They share only the slice order. A lane is placed as the mirrored copy
of the lane placed before it when their anchors are macros of one master
whose placements are mirror images about a vertical line (orientations N and
FN, or FS and S) or about a row boundary (N and FS, or FN and S). The copy
puts every slice on the mirror images of the other lane's tracks for that
slice and places its cells along them by the rule above. About a vertical
line the cells are FN in N rows and S in FS rows (``mirror y``), and about a
row boundary they take the orientation of their rows (``mirror x``). The
copy is used only where its image is legal everywhere under it. Every image track must lie in one band and hold its
slice past masked and held sites, every master must have symmetry Y for a
copy about a vertical line, and this holds for every part. Otherwise, and
for lanes without such anchors, the lane is derived from its own global
placement in the orientation of its rows (``mirror none``). The
``wire_longer`` rule applies to a copy as to any array.

**Shared cells.** After a lane's array is placed, every shared cell of the
lane that no other datapath holds joins the array. It takes the free site,
with its padding, inside the box of one of the array's parts nearest the
centroid of the array cells on its nets, no further than 10 um from it. A
shared cell without an array cell on its nets, or without such a site, is
left to the placer (reason ``shared_cell``).

Grid arrays
-----------

With ``array_method grid`` an array is a grid of slices placed at one origin
inside one band.

* The slice pitch is the whole-row (or whole-site) ratio nearest the anchor's
  pin pitch. fakeram7_256x32 pins are 0.528 um apart and ASAP7 rows 0.270 um,
  so the pitch is two rows per bit. Denser pins give several bits per row.
* Where pins are not evenly spaced, each slice is aligned to its own pin and
  gaps are kept. A slice wider than its pitch takes two tiers.
* Cells within a slice are ordered by stage, from the source word outward.

An anchored array is sought only beside its pins. Its origin is chosen among
legal positions inside bands within ``search_rows`` and ``search_sites`` of
the anchor pins' midpoint that keep every slice on the rows (or sites) of its
own pin. Where none is legal the pins cannot be reached, and the lane is
planned as a free array instead.

A free array (a lane without an anchor, or one whose pins cannot be reached)
is sized to its contents and starts centred on the lane's global-placement
centroid. The local density is the share of free sites covered by movable
cells in a box around the centroid, held between 0.4 and 0.9. A globally
placed cell that lies across two rows counts in the row that holds its
centre. The array's area is the padded width of its cells divided by that
density. Its height is the number of rows that makes the box square, and
also the height of each band near the lane that is lower than that. At each
height three shapes are built:

* a bit grid up the rows, and one down the rows, in which every bit takes
  rows in proportion to the padded width of its slice. A bit's cells are
  split among its rows in order of global-placement y, ordered along each
  row by x and spread over the row length at the local density.
* a cluster, in which the lane's cells keep their global-placement relative
  positions. Rows are filled in order of y with equal padded widths, and x
  is scaled into the row length, with cells that meet pushed along the row.
  A multiplier, whose product bits spread over its whole partial-product
  plane, keeps its shape this way.

The stacked bit grids of the earlier rules (pitch nearest a square box, cells
of a slice by stage) remain candidates too. The written pitch of a
content-sized array is its rows per bit as a reduced fraction. Where the
window holds no legal position, both half-sizes are doubled and the search is
repeated, until the window covers the whole core. Only then is the lane left
as ``no_fit``. The wider window also brings the heights of the bands that it
reaches.

The cost of an origin is the sum of three terms, all in database units:

* the half-perimeter wire length of the nets that leave the array, each
  weighted by the slack through the lane,
* the half-perimeter wire length of the nets inside the array, weighted the
  same way, which tells the shapes apart,
* the overlap with each other cell that the array pushes out, weighted by
  that cell's criticality.

With ``wire_guard 1`` an origin is never tried when the first two
terms together exceed the same weighted wire length with the lane's cells at
their global placement. Such an array would only move the loss to its
neighbours, so a lane that has no origin within that bound anywhere in the
core is left as ``no_fit``. An anchored lane that fails the bound beside its
pins is planned as a free array, as when its pins cannot be reached.

The criticality of a cell is its weight as given under `Derived arrays`_. Of
two origins of equal cost, the one nearer the start
is taken. A position is legal when every slice fits its rows past their masked
sites.

Lanes of one structure are placed in order of their share of slow-corner TNS,
largest first, so that the most critical lane takes the best position.

After a lane's array is placed, every shared cell of the lane that no other
datapath holds joins the array. It takes the free site inside the array box,
with its padding, nearest the centroid of the array cells on its nets, no
further than 10 um from it. A shared cell without an array cell on its nets,
or without such a site, is left to the placer (reason ``shared_cell``).

Lanes of one structure share one slice order and column plan. Each lane's
slices are ordered by that lane's own anchor pins, so every bit sits beside its
own pin. A neighbouring lane is placed as a mirrored copy, about the common
vertical edge (N to FN) or about a row boundary (N to FS), with the cells
within each slice mirrored. The whole lane is mirrored along its bit axis only
where its anchor is mirrored too. Each lane is then legalized against the
masked sites of its own rows. Lanes are never rotated.

Displaced cells
---------------

Trials are planned one at a time against the current state. A trial
displaces every cell that is in no array and whose global placement overlaps
a cell or padding site of the trial's arrays. The displaced cells are placed
in order of weight, most critical first, each on the nearest free legal site,
searched outward row by row, with one occupancy map across the kept trials.
A site is free when it holds no array cell, no padding and no displaced cell.
The sites inside an array box between its cells are therefore free, and a
displaced cell stays beside the array rather than in a ring around its box.
A cell that was displaced in a kept trial keeps its site when a later trial
displaces it again, and no later array takes that site. An undone trial
releases its array cells, padding and displaced cells, so the next trial may
use those sites, and its array numbers are not used again. Cells that the
tool did not touch remain globally placed.

Selection
=========

The timer is loaded with both corners and every mode. A datapath is a
candidate when its worst setup slack in any scene is below
``candidate_fraction`` of the period of its capturing clock. Candidates are
tried in order of their share of slow-corner TNS, with all lanes of one
structure in one trial.

Trials are judged on repaired timing. Before timing the start, the front end
opens an ECO journal on the block (``odb::dbDatabase_beginEco``) and runs
``repair_design``, which buffers and sizes the nets that break slew,
capacitance or fanout limits, so that a high-fanout select at -600 ps does
not hide the datapaths that repair cannot mend. The start is timed on
placement parasitics of the whole design. At the end the journal is undone
(``odb::dbDatabase_undoEco``), which removes the scratch repair, and the kept
placements are applied again. The digest of the database after the undo must
equal the start digest, or the run stops (``SDP-012``). With
``scratch_repair 0`` timing is taken on the unrepaired start.

Trials are planned one at a time against the current state over an engine
session (see `Commands`_). For each trial the front end sends ``next``, and
an answer without a ``trial`` record (no lane of the structure got an array)
only adds its ``left`` records. For an answer with a trial it moves the array
cells and displaced cells of the kept trials and of this trial, puts back the
cells that an earlier trial moved and this state does not hold, times all
scenes and sends ``keep`` or ``undo``. An undone trial releases its sites to
the next one. ``max_trials`` counts the trials answered, and candidates after
the last of them are left as ``not_tried``. An ``error`` line stops the run
with the engine's code and message. A line that the plan format does not
hold is ``SDP-011``. An answer out of turn, an engine that dies, and an
engine that gives no line for 30 minutes (``::sdp::engine_wait_s``, in
seconds) are ``SDP-007``, with the engine's own message where it wrote one.
The design is then restored as for any error.

A trial is timed incrementally. Only the nets of the cells whose place
changed get new placement parasitics (``est::estimate_parasitic_net``). A new
net parasitic does not invalidate the timer, so every instance that drives
one of those nets is disabled and enabled again
(``sta::disable_instance``, ``sta::unset_disable_instance``), which marks
its pins alone for delay calculation and leaves the rest of the delays in
place. Where such a net is driven by a top-level port, every delay is
calculated again (``sta::delays_invalid``). Arrivals are propagated again in
full either way. The figures are those of a full estimate on the same
placement.

WNS and TNS follow the usual sign convention: WNS is the worst setup slack
where it is negative and zero otherwise, and TNS is the sum of the negative
endpoint slacks. A mode that meets timing therefore keeps a WNS of zero
whatever a trial does to its positive slack.

With ``setup_target_fraction`` above zero, every setup figure that judges a
trial, the final state and the confirmation is taken against a target slack
instead of zero: an endpoint's target is that fraction of the period of its
capturing clock (zero for an endpoint without one), TNS is the sum of the
differences of the endpoints whose slack lies below their target, and WNS is
the most negative difference, or zero. The rules below then read "target
TNS" and "target WNS". This serves a block whose start meets timing on
placement parasitics but fails after the tree, repair and routing: on the
lsu the start failed at one endpoint and the routed stock run at 161. The
report gives the target figures of each trial on lines of their own beside
the table of slacks against zero. At 0 (the default) the figures are those
against zero.

A trial is kept when all of these hold:

* In each mode where slow-corner TNS is negative, slow-corner TNS is better
  than before the trial.
* In each mode, slow-corner WNS is no worse than at the start, with no
  tolerance.
* At neither corner does the hold slack of an endpoint fall below the lesser
  of zero and its slack at the start by more than the hold floor, which is
  ``hold_floor_fraction`` of the period of the endpoint's capturing clock.
* The hold cells that the endpoints need grow, from the start, by no more
  than the reserve of the kept trials' arrays and the trial's own (see
  `Hold`_).

Otherwise the trial is undone (reason ``trial_worsened``, with the figure that
failed). After the last trial the final state is timed again and arrays are
dropped, last kept first, until the first two rules hold against the start
(reason ``dropped_final``). A cell that a dropped trial moved returns to its
global placement, also where a later kept array now lies, and is left to
detailed placement.

Hold
----

Hold before the clock tree is a poor guide, since the tree offsets SRAMs from
flops by up to 165 ps, and every compaction shortens some short paths. A
macro input whose own hold requirement exceeds the clock-to-output of any
flop is short at the start, whatever the arrays do. The data and mask inputs
of the IHP SRAMs need about 1.05 ns at the slow corner and 0.4 ns at the fast
corner, against 0.35 and 0.15 ns for a flop. A trial is therefore charged
only with the change that it makes to hold, at both corners, and the routed
runs judge hold for real. Every figure below is read at the fast and at the
slow corner, each the worst over modes.

The hold cell stands for the buffer or delay cell that hold repair inserts.
It is taken from the fast corner's Liberty among the cells that have one
input and one output whose function is that input (delay cells included)
and that are in the slow corner's Liberty too. Of these, the cell with the
largest delay per area at the fast corner is the hold cell, of equal figures
the one of least area, then the first by name.

* The delay of the hold cell at a corner is the lesser of its rise and fall
  delays from input to output at zero input slew and zero load, extrapolated
  from the first two entries of each table axis of that corner's Liberty.
  This is the timer's intrinsic delay of the cell.
* Its width is its Liberty area divided by the row height and the site
  width, rounded up to whole sites.
* An endpoint whose hold slack at a corner is -s, with s above zero, needs
  s divided by the delay of the hold cell at that corner, rounded up, hold
  cells there. Its need is the larger of the two corners' figures.

A cell of an array keeps its padding free to its right (see `Array
placement`_). A cell that drives a macro input whose hold slack at the start
is negative keeps instead the larger of its padding and the width of the
hold cells that the input needs. Where its output nets reach several such
inputs, the largest need counts. The engine reads these slacks from the
snapshot's ``slack`` records of the macro pins. This hold reserve counts as
padding everywhere the engine places cells, in spans, tiers, runs and the
sites that later arrays and displaced cells must leave free. With
``hold_reserve 0`` (default 1), or with ``padding_fraction 0``, no cell takes
a hold reserve.

The reserve of a trial is the sum of the padding sites of its arrays' cells,
hold reserves included, divided by the width of the hold cell and rounded
down. The hold-reserve rule sums over the endpoints the growth of each one's
need from the start, none where it fell, and compares the sum with the
reserve of the kept trials and the trial together. An endpoint that is
short at the start and needs no more hold cells after a trial therefore
costs it nothing.

The rules are applied by ``sdp::judge_trial START BEFORE AFTER RESERVE``,
which the tests call directly. START, BEFORE and AFTER are dictionaries with
the keys ``tns`` and ``wns`` (each a dictionary from mode to slow-corner
figure in ps) and ``hold``. The ``hold`` dictionary maps every endpoint with
negative hold slack at either corner to a list of four: its fast-corner hold
slack and its floor, which is minus the hold floor, then its slow-corner hold
slack, all in ps, and its need in hold cells. A slack of ``inf`` is
non-negative. An endpoint missing from a hold dictionary has non-negative
slack at both corners and needs nothing. A list of two gives no slow-corner
slack, which is then non-negative, and a list without a need counts one hold
cell for a negative slack. RESERVE is the number of hold cells that fit in
the reserve of the kept trials and the trial. The result is ``keep``, or
``undo RULE FIGURE`` with RULE one of ``tns``, ``wns``, ``hold_floor`` and
``hold_reserve``. FIGURE is in ps for ``tns`` and ``wns``, the number of
endpoints that fell by more than the floor for ``hold_floor``, and the
growth in hold cells for ``hold_reserve``. ``sdp::judge_final START FINAL``
applies the first two rules against the start and returns ``keep`` or
``drop RULE FIGURE``.

Each trial line of the report gives the trial's reserve in hold cells, kept
trials included, and the number of endpoints with negative hold slack at
either corner. Its figure table gives the worst hold slack of every scene,
so of both corners.

Confirmation
------------

A gain in placement-estimated TNS did not survive routing on the full vu, so
the kept selection is confirmed once after the final drop, on parasitics from
a scratch global route and, with ``confirm tree``, on a scratch clock tree as
well. A confirmation pass starts from the start database and runs:

#. an ECO journal is opened, the array cells and displaced cells of the
   selection are placed, placement parasitics are estimated and the scratch
   repair is run (with ``scratch_repair 1``),
#. with ``confirm tree``, every clock of every mode that the SDC does not
   propagate is set propagated and ``clock_tree_synthesis`` runs with the
   arguments of the ``tree`` statement and ``-apply_ndr none``,
#. the ``route`` file is sourced, ``global_route -allow_congestion`` runs,
   and parasitics are estimated from it (``estimate_parasitics
   -global_routing``),
#. all scenes are timed,
#. the journal is undone, the clocks are made ideal again, and the digest
   must equal the start digest (``SDP-012``).

The first pass places no array and is the reference. The selection is then
timed in a second pass. Where the first two trial rules fail against the
reference, the last kept trial is dropped (reason ``dropped_confirm``, with
the change of the failed figure in ps) and the pass is repeated, until the
rules hold or no array is left. Hold is not judged here. A run that keeps no
array, or runs with ``confirm none``, makes no pass.

The scratch steps are undone through the journal in the same process, which
holds the instances, nets, connections and moves of repair and tree. Three
things need care:

* The tree is built without non-default rules, because the journal cannot
  undo a non-default rule (``ODB-0445``).
* The tree keeps the wire unit of its previous run, and a second tree in one
  process then stops with ``CTS-0065``, so the unit is reset before each
  pass (``cts::reset_wire_segment_distance_unit``).
* The global router writes its GCell grid into the block, and no journal
  records it. The grid is left in the block, emptied, and the flow's own
  global route builds it again. The digest does not cover it.

The repair of a pass runs after the cells have moved, as in the flow, while
trials are timed on the start's repair. The two can disagree. Only the tree
that ``clock_tree_synthesis`` builds is confirmed, so steps that a flow adds
around it (the vu's own SRAM clock buffers) are not.

Hand-off legalization
=====================

On the vu, a start legalized once before the flow routed better than one
that was not, and that gain belongs to the flow's detailed placement, not to
the arrays. With ``handoff_legalize 1`` the tool hands off such a legal database
itself. After the kept arrays are placed and their groups made, every cell
outside a kept array is legalized by the steps of the flow's detailed
placement stage (``3_5_place_dp``) while the array cells stay where they are:

#. every cell of a kept array is set LOCKED, and its status is noted,
#. ``set_placement_padding -global`` sets the padding on both sides to
   ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``,
#. ``detailed_placement`` runs with the arguments in
   ``DETAIL_PLACEMENT_ARGS``,
#. ``improve_placement`` runs, with ``-max_displacement`` set to
   ``DPO_MAX_DISPLACEMENT``, or to the stock flow's default of ``5 1`` when
   that variable is unset, and is skipped when ``ENABLE_DPO`` is 0,
#. ``optimize_mirroring`` and ``check_placement`` run,
#. the array cells get their noted status back, on error too.

The four variables are the flow's own and are read from the environment of
the tool's process. An unset or empty variable gives padding 0, no
arguments, ``improve_placement`` on, and its limit of 5 sites and 1 row, as
the stock flow's detailed placement stage has them by default. Without the
limit ``improve_placement`` moved one cell of the lsu's start 1,194 um, and
394,736 um in all against 182,763 um with it. The legalized controls
recorded on the vu before this rule were made without a limit, and their
records say so.

Detailed placement keeps every cell outside a group off the region boxes of
`Legalization guard`_, so a cell that lies on an array's padding is moved
out, as it would be downstream. A displaced cell is legalized like any other
cell outside the arrays. An error in any step, a failed ``check_placement``
included, stops the run with ``SDP-010`` and restores the start as for any
error. Setting ``::sdp::fail_at`` to ``handoff`` raises ``SDP-099`` right
after the step.

The default is 0. Routed samples of each setting, three or more on each
block, gained about 220 ps of TNS on the vu and lost about 15 ns on the
lsu's first netlist with the setting on, so it gains on one block only.

Nothing selected
----------------

The hand-off runs only when the run answered at least one trial. A run that
answers none (``max_trials 0``, no candidate, or no lane of any candidate
given an array) has selected nothing. It leaves the design exactly as it was
read, whatever the setting, so the database written after it has the start
digest. The noise run through the tool is such a run.

The run script (``tcl/run_sdp.tcl``) compares the design digest and the
counts of regions and groups after the run with those it read. When all are
equal it writes the result as a copy of the start file, byte for byte, and
prints ``run_sdp: the design is unchanged, so the result is a copy of the
start database``. A database written again would not be equal byte for byte,
and the undone scratch repair leaves the pins of some nets in another order,
which the flow could follow (on the lsu's start, 16 DEF lines on eight nets).
The same holds for a run that answered trials and kept none with
``handoff_legalize 0``. A run that answered
trials and kept no array is legalized as a whole, and its placement is then
the same as that of the legalized control.

Legalized control
-----------------

``flow/common/legalize_start.tcl`` runs the same steps, from
``tcl/handoff.tcl``, on a start database with no cell locked, and writes the
result. A stock run of the flow from that database, with the baseline's
settings and no guard, is the block's legalized control. The script prints
the digests before and after and the displacement line below.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``LEGAL_START_ODB``
     - the start database
   * - ``LEGAL_OUT_ODB``
     - the legalized database. It is written under a temporary name and then
       renamed, so a failed write leaves no partial file

Displacement
------------

A cell's displacement is the sum of its distances along and across the rows
between its place before and after the hand-off. A cell whose location is
unchanged but whose orientation changed is counted as mirrored in place. The
run prints one line to the log, and the report gives the figures in full
(see `Report`_):

.. code-block:: text

   sdp: hand-off legalization, 42 cells moved and 0 mirrored in place, total 577.949 um, largest 30.653 um

Sites are the distance along the rows over the site width, rows the distance
across them over the row height, each summed over the moved cells and
printed with one decimal.

Judging against the control
---------------------------

A routed run of the tool is judged against the better of the baseline and
the legalized control, whatever its setting. In each mode the setup TNS bar
is two thirds of the better (less negative) slow-corner TNS of the two, and
the setup WNS bar is the better of their slow-corner WNS. Every other bar
stays against the baseline and the noise. WNS is judged against the better
reference too, because the early legalization alone improved the vu's
routed WNS as well as its TNS, and a WNS bar against the baseline alone
would pass on that gain. The better figure is never worse than the
baseline's, so neither bar is looser than the requirement.
``flow/judge/compare.tcl -control CONTROL.json BASELINE.json CANDIDATE.json
[RERUN.json]`` applies these bars, and without ``-control`` it judges against
the baseline as before. With a control it prints the gains apart, in ps and
positive where the later run is better:

.. list-table::
   :header-rows: 1

   * - column
     - gain
   * - ``legalization``
     - control against baseline
   * - ``arrays``
     - candidate against control
   * - ``total``
     - candidate against baseline

A control file that cannot be read, has unread figures or lacks a setup
figure or its run name stops the compare with exit status 2.

Judged counts
-------------

The judge times each mode at each corner in its own OpenROAD session on
sign-off's layout, parasitics and Liberty (``flow/judge/timing.tcl``, with
the files in ``JUDGE_ODB``, ``JUDGE_SPEF``, ``JUDGE_LIBS``, ``JUDGE_SDC`` read
from ``JUDGE_ROOT``, and the figures written to ``JUDGE_OUT``). The slew and
capacitance counts, ``slew_violations`` and ``capacitance_violations``, are
the pins marked VIOLATED in OpenSTA's listing of every checked pin
(``report_check_types`` without ``-violators``), which is kept beside the
figures as ``.max_slew.rpt`` and ``.max_capacitance.rpt``. A pin counts at
any negative slack. OpenSTA's own violation counts and its ``-violators``
lists leave out a slack within 1e-15 of zero in SI units, so they miss a load
up to 1 fF over its limit. Sign-off's capacitance check reads those lists and
misses the same pins. A listing line that does not parse, or a listing with
no checked pin, stops the session with an error, so that the judge fails
instead of reading a count of zero.

Legalization guard
==================

Array cells stay PLACED, in one group per array with a region of type
INCLUSIVE. The region is made of tight boxes, one for each maximal run of the
array's cells and their padding sites in one row, where runs that touch are
one run. A cell's padding is ``padding_fraction`` of its width, rounded up to
whole sites and at least one site (none at 0), to its right, and it stops at the first
site that lies off the row or under another cell, a macro with its halo or a
hard blockage. A tap therefore ends the padding in the region, although the
engine's padding runs on past it. The boxes are kept this tight because
detailed placement keeps every cell outside a group off the sites of a
region, so a box over the whole array would push every other cell out from
between its cells. The database, ``sdp.def`` and ``changes.tcl`` carry the
same boxes, while the report keeps the engine's parts.

Each array cell carries the database properties ``sdp_master`` (its master
at the time of the run) and ``sdp_site`` (planned x, y and orientation).
Repair resizes PLACED and FIXED cells alike and adds buffers that join no
group, so the flow calls the guard around every detailed placement
downstream, and around antenna repair, which places its diodes by
detailed placement:

* ``sdp::guard_begin`` sets LOCKED every array cell whose master is still
  ``sdp_master``. Resized cells stay PLACED and, like new buffers that lie in
  an array's region, take free runs of the region as described below.
* ``sdp::guard_end`` sets the cells that it locked back to PLACED. In a
  process that did not run ``guard_begin`` it sets every LOCKED array cell to
  PLACED.

A new buffer is a core cell with one signal input and one signal output, in
no group, PLACED or SUGGESTED, on a signal net of an array cell other than
clock, reset and supply, and not recorded in the group's ``sdp_known``
property when the array was made. Inverters and delay cells therefore count
as buffers too.

Detailed placement keeps every cell outside a group off the sites of a
region, INCLUSIVE and EXCLUSIVE alike, so a buffer that repair puts on a box
of the region is moved out of it unless it joins the group. A group cell that
its region cannot hold stops detailed placement instead (``DPL-0017``). The
guard therefore places group cells only where a run of free sites holds them,
and never grows a region:

1. The candidates are the new buffers whose outline overlaps a box of the
   region. Buffers outside the region stay where repair put them.
2. The free sites are the sites of the rows inside the region's boxes, less
   the sites under the group's LOCKED, FIXED, FIRM and COVER cells, cells of
   other groups, every other cell that is neither PLACED nor SUGGESTED, and
   hard placement blockages. Each of these is widened on both sides by the
   detailed placement padding, read from
   ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` (0 when unset).
3. The group's PLACED cells (resized array cells and buffers adopted
   earlier) take their room first, since detailed placement must place them
   inside the region too. Each keeps its own sites when they are free and
   otherwise is moved to the nearest run that holds it, by the rule of the
   next step. A cell that no run holds leaves the group, its name is added to
   the group's ``sdp_left`` property, and detailed placement moves it out of
   the region.
4. Candidates are taken in order of their distance to the nearest array cell
   on their nets, ties by name. Each is placed on the site nearest its
   location in a run, on a row of its own site, that holds its width and
   padding on both sides. It takes the orientation of that row, or keeps a
   mirrored one (FN or S) that the row and its master allow, joins the
   group, and its sites are then taken.
5. A candidate that no run holds stays outside the group, and detailed
   placement moves it out of the region.

Detailed placement's region check finds the row of a cell as its height in
rows above the core's lower edge, while its grid numbers the rows from the
lowest row. On a floorplan whose lowest row lies above the core's lower edge,
as where rows are left out under macros along that edge, every group cell is
then looked for on a row too high: the check fails with ``DPL-0008`` and
``DPL-0033`` although each cell lies inside its box, or the row lies past the
grid and OpenROAD stops with a range error. While the tool's groups are on
the design, ``sdp::core_begin`` therefore sets the core's lower edge to the
lowest row's, and ``sdp::core_end`` puts the core back; calls may nest, and
only the outermost raises and restores. ``guard_begin`` calls
``core_begin``, ``guard_end`` calls ``core_end``, the flow's hook runs
``check_placement`` between the two, and the hand-off legalization runs its
steps between them too. On a design without the tool's groups, or whose
lowest row lies on the core's lower edge, the core is not changed, and after
each step it is the core that the design had before it.

Every call of ``guard_begin`` on a database with the tool's groups prints
``guard: N array cells locked, A of C buffers in array regions adopted, R
group cells without room released``. Adopted buffers stay in the group after
``guard_end`` and take their sites at the next call. A released cell is never
offered again as a buffer.

On a database without the tool's groups (names starting ``sdp_``) the guard
changes nothing. ``sdp::integrity`` returns the share of array cells, those in
``sdp_left`` included, that are still on their planned sites (0 to 1, and 0
without array cells), and ``-out FILE`` writes a table per array. With
``-check`` it raises an error, after the table, when the share is below 1 or
when no array cell is counted, and the message gives the share and the counts.

Once the last step that places cells has run (the fill cells), the groups
have done their work, but a ``check_placement`` outside the guard, such as a
sign-off placement check, still meets the fault above on such a floorplan.
``sdp::release_arrays`` therefore takes off the design every group whose
name starts ``sdp_`` and then every region whose name starts ``sdp_`` and
that holds no group any more. It moves no cell and changes no cell's
placement status, master, orientation or properties (``sdp_master`` and
``sdp_site`` stay), and it leaves groups and regions of other names alone.
It prints ``release: G sdp groups and R regions taken off, C cells keep
their places`` and returns G; on a design without the tool's groups it
changes nothing and returns 0. It takes no argument and fails with a usage
message on any. The flow calls it in a guarded run from
``flow/vu/hooks/release.tcl``, set as ``PRE_FINAL_REPORT_TCL``, so that
``6_final.odb`` and ``6_final.def`` hold no region or group of the tool;
``sdp::integrity`` is read on ``5_route.odb``, the last database that holds
them.

Outputs
=======

.. list-table::
   :header-rows: 1

   * - file in DIR
     - contents
   * - ``snapshot.txt``
     - the snapshot given to the engine
   * - ``plan.txt``
     - the engine's answers in the plan format: the prologue, then the
       records of every structure answered, in order, then ``end``
   * - ``sdp.def``
     - DEF with the REGIONS (the boxes of `Legalization guard`_), the
       COMPONENTS that moved (with status and orientation) and the GROUPS
   * - ``changes.tcl``
     - the change list
   * - ``report.txt``
     - datapaths, trials with their figures and times, the confirmation,
       arrays with their parts, wire figures, cells left and why
   * - ``left.tsv``
     - one line per datapath cell left to the placer

``sdp::extract`` writes ``snapshot.txt``, ``extraction.txt`` and
``report.txt``, and undoes its scratch repair. Known output files in DIR are
deleted when a run starts. ``left.tsv`` holds one line per cell, with the
first reason where several apply. ``replay_place`` into a group also sets
``sdp_master`` and ``sdp_site``.

The run edits the loaded database only. It writes nothing to the start
database file. The flow writes the result with ``write_db``.

Snapshot format
===============

The snapshot is a text file of records, one a line, with fields separated by
single spaces. Lengths and coordinates are integers in database units. Times
are picoseconds with up to three decimals, and ``inf`` where there is no path.
Names are written as the database stores them. A name that holds white space
or starts with ``#`` is unsupported input (``SDP-013``). The engine rejects an
unknown record or a wrong field count with ``SDP-011`` and the line number.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``sdp-snapshot 1``
     - first line, format version
   * - ``design NAME``
     - block name
   * - ``digest HEX``
     - SHA-256 of the start database, see `Digest`_
   * - ``units N``
     - database units per micron
   * - ``grid N``
     - manufacturing grid in database units (1 where the LEF gives none)
   * - ``die X0 Y0 X1 Y1``
     - die area
   * - ``param KEY VALUE``
     - every setting, defaults included
   * - ``liberty CORNER ROLE PATH``
     - Liberty files, read by the engine for functions and pin roles
   * - ``layer NAME INDEX TYPE``
     - every technology layer, bottom up; TYPE is ``routing``, ``cut`` or
       ``other``
   * - ``site NAME WIDTH HEIGHT CLASS SYMMETRY``
     - SYMMETRY is a string of ``X``, ``Y``, ``R90`` joined by ``+``, or ``-``
   * - ``row NAME SITE X Y ORIENT COUNT STEP``
     - one row; ORIENT is ``N`` or ``FS`` (other values are written as they are
       and rejected by the engine)
   * - ``blockage X0 Y0 X1 Y1 KIND``
     - placement blockage, KIND ``hard`` or ``soft``
   * - ``master NAME CLASS WIDTH HEIGHT SYMMETRY SITE``
     - every master in use; CLASS as in LEF with spaces replaced by ``_``
       (``CORE``, ``CORE_WELLTAP``, ``BLOCK``, ``ENDCAP_PRE``)
   * - ``mpin MASTER PIN DIRECTION USE``
     - DIRECTION ``input``, ``output`` or ``inout``; USE ``signal``,
       ``clock``, ``power``, ``ground``
   * - ``mrect MASTER PIN LAYER X0 Y0 X1 Y1``
     - pin shape in the master's own frame (orientation N)
   * - ``halo MASTER_INST LEFT BOTTOM RIGHT TOP``
     - placement halo of a macro instance
   * - ``inst NAME MASTER X Y ORIENT STATUS``
     - X Y is the DEF location (lower-left corner of the placed outline);
       ORIENT is ``N FN FS S E FE W FW``; STATUS ``unplaced`` (database NONE
       and UNPLACED), ``placed`` (PLACED and SUGGESTED), ``firm``, ``locked``,
       ``fixed`` or ``cover``
   * - ``port NAME DIRECTION X Y SIDE``
     - top-level pin; SIDE ``N``, ``S``, ``E``, ``W`` from the nearest die
       edge, or ``-`` with X Y ``0 0`` when unplaced
   * - ``net NAME SIGTYPE PINS...``
     - SIGTYPE ``signal``, ``clock``, ``reset``, ``power``, ``ground``,
       ``tieoff``, ``scan``, ``analog``; each pin is the pair ``INST PIN``, and
       a top-level pin is ``- PORT``
   * - ``via X0 Y0 X1 Y1 LAYERS``
     - a power via stack that meets a row, with its occupied layers joined by
       ``+`` (bottom up). Vias of power and ground special nets at one via
       origin form a stack, whose box is their union and whose layers run
       from the lowest bottom layer to the highest top layer, cut layers
       included
   * - ``clock MODE NAME PERIOD``
     - a clock of a mode and its period
   * - ``scene NAME MODE CORNER ROLE``
     - a timing scene
   * - ``slack SCENE INST PIN SETUP HOLD CLOCK``
     - every timing endpoint (register data and enable pins, macro inputs, and
       ``-`` PORT for outputs) with its worst setup and hold slack and the name
       of its capturing clock, taken from the worst setup path, else the hold
       path, else ``-``
   * - ``islack SCENE INST SETUP``
     - the worst setup slack through each instance with a timed output (its
       worst output pin)
   * - ``end``
     - last line; a snapshot without it is truncated (``SDP-011``)

Records appear in the order of the table. Within a record type, order carries
no meaning.

Digest
------

The digest identifies the start database independently of file format. It is
the SHA-256 of the text made of, in byte order of the lines:

* ``inst NAME MASTER X Y ORIENT STATUS`` for every instance, and
* ``conn NET INST PIN`` for every instance terminal on a net, and ``conn NET -
  PORT`` for every top-level pin,

sorted, joined with newline characters and ending with one. It covers
placement and connectivity but not wiring, so a replay on a routed copy of the
start is refused only when a cell or a connection differs.

Site model format
=================

``sdp-engine sites`` writes, and ``plan.txt`` repeats, these records.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``sdp-sites 1``
     - first line
   * - ``model ROWHEIGHT SITEWIDTH GRID``
     - in database units
   * - ``srow INDEX NAME Y ORIENT X0 X1``
     - a row by index from the bottom, with its x-extent
   * - ``band ID X0 X1 ROWLO ROWHI``
     - a band, rows by index, inclusive
   * - ``mask ROW SITELO SITEHI REASON``
     - masked sites of a row, inclusive, counted from the row origin;
       REASON ``tap``, ``endcap``, ``fixed``, ``blockage`` or ``keepout``
   * - ``end``
     - last line

A ``keepout`` mask line is written for a site range where no master in use
fits; a keep-out that bars only some masters is applied per master during
placement and is not listed.

Extraction format
=================

``sdp-engine extract`` writes, and ``plan.txt`` repeats, these records.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``sdp-extract 1``
     - first line
   * - ``control NET KIND``
     - KIND ``clock``, ``reset``, ``enable`` or ``select``
   * - ``word ID KIND BITS ORDEREDBY``
     - KIND ``register``, ``macro``, ``port`` or ``arith``; ORDEREDBY ``pin``,
       ``support``, ``cone``, ``carry``, ``propagated`` or ``placement``
   * - ``bit WORD INDEX INST PIN``
     - bit INDEX (0 is least significant) of the word; a port bit has INST
       ``-``
   * - ``datapath ID STRUCTURE LANE WIDTH CELLS ASSIGNED REGULARITY ANCHOR``
     - one datapath; ANCHOR is a macro instance or ``-``
   * - ``member DATAPATH WORD``
     - a word inside the datapath
   * - ``boundary DATAPATH WORD``
     - a word that bounds it
   * - ``slice DATAPATH BIT INST STAGE``
     - a cell assigned to a slice
   * - ``shared DATAPATH INST``
     - a shared cell
   * - ``end``
     - last line

Plan format
===========

A plan is a prologue followed by the records of each planned structure in
rank order. The prologue holds ``sdp-plan 1``, ``digest``, the extraction
records, the site model records, the ``candidate`` records and the ``left``
records of the datapaths that are not tried (``not_critical``,
``irregular``, ``narrow``). Each structure then gives its ``trial`` record,
when at least one lane got an array, followed by its ``array``, ``part``,
``cell``, ``displace``, ``wire`` and ``left`` records, in that order.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``sdp-plan 1``
     - first line
   * - ``digest HEX``
     - copied from the snapshot; the front end refuses a plan for another
       database
   * - the extraction records
     - as above, without their own header and ``end``
   * - the site model records
     - as in `Site model format`_, without their own header and ``end``
   * - ``candidate DATAPATH WNS TNS SCENE``
     - a candidate with its worst slack and its share of slow-corner TNS
   * - ``trial ID COST ARRAY...``
     - one trial with its arrays and its cost in um (the sum of its arrays'
       costs). Trials are numbered from 1 in run order, arrays ``a1``
       upward and bands from 0 by lowest row, then x
   * - ``array ID DATAPATH BAND X0 Y0 X1 Y1 AXIS PITCH MIRROR``
     - AXIS ``rows``, ``sites`` or ``packed``; PITCH in rows or sites per bit as a
       reduced fraction ``P/Q``; MIRROR ``none``, ``y`` (about a vertical
       edge), ``x`` (about a row boundary) or ``xy``. BAND is the band of
       part 0 and the box bounds every part
   * - ``part ARRAY INDEX BAND X0 Y0 X1 Y1 BITLO BITHI``
     - one part of an array in one band, INDEX from 0 in bit order, holding
       bits BITLO to BITHI inclusive. The box bounds the part's cells and
       padding. A grid array has one part
   * - ``cell ARRAY INST X Y ORIENT``
     - an array cell on its site
   * - ``displace TRIAL INST X Y ORIENT``
     - a displaced cell and its legal site
   * - ``wire DATAPATH DERIVED GLOBAL``
     - weighted wire in um of a lane's derived array and of its cells at
       global placement, for every lane that got a derived array, placed or
       left as ``wire_longer``
   * - ``left INST DATAPATH REASON FIGURE``
     - a datapath cell left to the placer
   * - ``end``
     - last line

The PITCH of a derived array is the number of tracks that its slices take
over its bits. A derived array in strips has AXIS ``sites`` and PITCH the
sites along the row of its slices' sub-tracks over its bits. A packed array
has AXIS ``packed`` and PITCH the rows that hold its cells over its bits.
Its parts are in order of their lowest bit, and their bit ranges may
overlap. A ``candidate`` record is written for every lane of a structure with a
critical lane, in rank order, and only the first
``max_trials`` trials are planned. A candidate cell that has neither an
array nor a ``left`` record is left by the front end as ``not_tried``. A
shared cell that serves one datapath only moves with that datapath's array
as `Array placement`_ describes, and every other shared cell is left as
``shared_cell``, also when its lane has no array. The slice cells of a lane
without an array are left as ``no_fit``, or as ``wire_longer`` when the
lane's derived array was refused on its wire. Fixed, multi-height and macro
cells inside a datapath are left as ``no_fit``.

Reason codes
------------

.. list-table::
   :header-rows: 1

   * - reason
     - given by
     - figure
   * - ``not_critical``
     - engine
     - worst setup slack of the datapath, ps
   * - ``irregular``
     - engine
     - regularity
   * - ``narrow``
     - engine
     - width in bits
   * - ``no_fit``
     - engine
     - widest band that was tried, in sites
   * - ``shared_cell``
     - engine
     - bits spanned by the cell's cones
   * - ``wire_longer``
     - engine
     - derived over global weighted wire of the lane, rounded up to 3 decimals
   * - ``not_tried``
     - front end
     - rank of the trial
   * - ``trial_worsened``
     - front end
     - change of the first failed figure: ps for ``tns`` and ``wns``,
       endpoints for ``hold_floor``, growth in hold cells for
       ``hold_reserve``
   * - ``dropped_final``
     - front end
     - change of the failed figure at the final timing, ps
   * - ``dropped_confirm``
     - front end
     - change of the failed figure at the confirmation, ps

Change list
===========

``changes.tcl`` holds one command per edit, keyed by instance name, in the
order of the run:

.. code-block:: tcl

   sdp::replay_header -digest 3f9a...c2 -version 1
   sdp::replay_region sdp_a3 2700 5670 3510 5940
   sdp::replay_region sdp_a3 3780 5670 4590 5940
   sdp::replay_group sdp_a3 sdp_a3
   sdp::replay_place u_lane3/acc_q_reg_7_ 2808 5670 FS sdp_a3
   sdp::replay_place _12345_ 9720 6210 N -
   sdp::replay_legalize _12345_ 9774 6210 N
   sdp::replay_legalize _23456_ 11340 6480 FS

``sdp::replay FILE`` evaluates the file in a safe interpreter that knows only
these five commands. The header must come first, and its digest must equal the
digest of the loaded database, or the replay is refused (``SDP-008``) with
nothing changed. ``replay_region`` is given once for each box of an array's
region. ``replay_place`` names the group to join, or ``-`` for a displaced
cell, and each cell is placed once. ``replay_legalize`` follows every
``replay_place`` and gives the location and orientation of a cell that the
hand-off legalization moved or mirrored, once for each such cell. A cell that
the run displaced and the hand-off then moved has a line of each kind. A
replay applies these moves after the groups are made. It is refused when a
``replay_legalize`` has the wrong fields, names an unknown instance or a cell
that a ``replay_place`` of the file puts into a group, or names a cell twice.
A replay on the start gives the same placement, regions and groups as the
run, and so the same digest.

Report
======

``report.txt`` starts with the run's status line (``sdp: done`` or ``sdp:
error SDP-NNN``), the digest and the run time. Then follow, in this order:

* a table of datapaths (id, structure, lane, width, cells, regularity,
  anchor, worst slack, TNS share, ordered-by),
* the trials, one line each (id, arrays, kept or undone and why, its time
  with the engine's share, the cells moved and the nets estimated again,
  ``over the trial budget`` where it took longer than ``trial_budget_s``,
  the hold reserve) with its figures before and after in every scene, and a
  line for each trial dropped at the final timing or at the confirmation.
  Where ``max_trials`` ended the trials a line says so,
* the final timing against the start on placement parasitics,
* the confirmation: its setting, the number of passes and their time, and
  the confirmed figures against the reference pass in every scene,
* the hand-off legalization, in the lines of the table below,
* the arrays: id, datapath, trial, outcome (``kept`` or the reason), cells,
  bands, and each part as ``BAND:BITLO-BITHI(X0,Y0 X1,Y1)``,
* the wire figures of every ``wire`` record (datapath, derived and global
  weighted wire in um, and their ratio),
* the count of cells left by reason.

The hand-off legalization (see `Hand-off legalization`_) is reported under
the heading ``hand-off legalization``, in lines indented by two spaces, in
one of three forms:

.. list-table::
   :header-rows: 1

   * - case
     - lines
   * - ``handoff_legalize 0``
     - ``off``
   * - ``handoff_legalize 1`` and nothing selected
     - ``not run, no trial answered``
   * - ``handoff_legalize 1`` otherwise
     - ``on, T s, A array cells locked``, then ``N cells moved, M mirrored in
       place``, then ``total displacement D um (S sites, R rows)``, then
       ``largest displacement D um (S sites, R rows), CELL``

The total is summed over the moved cells. The largest is that of one moved
cell, named as the database stores it, and reads ``0.000 um (0.0 sites, 0.0
rows), -`` when no cell moved. Distances in um have three decimals.

``left.tsv`` has the header line ``cell datapath reason figure``
(tab-separated) and one line per cell left.

Errors
======

Every error leaves the loaded database as it was at the start, regions and
groups included. An engine error that carries its own code is raised with
that code, and any other engine failure is ``SDP-007``. A database that
already has regions or groups named ``sdp_*`` is refused (``SDP-013``).

.. list-table::
   :header-rows: 1

   * - code
     - cause
   * - ``SDP-001``
     - the database has no block, or no rows
   * - ``SDP-002``
     - an instance is unplaced (count and first name)
   * - ``SDP-003``
     - more than one row height, or hybrid rows
   * - ``SDP-004``
     - a logic master has no Liberty cell in some corner (the master)
   * - ``SDP-005``
     - a scene names an unknown mode or corner, an SDC fails to read, a scene
       has no wire RC, or the session already has timing scenes
       (``define_corners``), so that sdp must run in a fresh process after
       ``read_db``
   * - ``SDP-006``
     - configuration error (file, line and cause)
   * - ``SDP-007``
     - the engine failed (its message)
   * - ``SDP-008``
     - replay refused: digest differs, or the file is not a change list
   * - ``SDP-009``
     - a cell is wider than every band
   * - ``SDP-010``
     - the legality check of the placed cells failed
   * - ``SDP-011``
     - snapshot or plan parse error (line number)
   * - ``SDP-012``
     - the scratch repair, or the scratch tree or route of the confirmation,
       failed or could not be undone to the start digest
   * - ``SDP-013``
     - unsupported input (a name with white space, a row that is neither N
       nor FS, a Liberty construct that the engine cannot read)
   * - ``SDP-014``
     - the output folder cannot be written
   * - ``SDP-015``
     - internal error of the front end (the Tcl message; ``report.txt``
       holds the trace)
   * - ``SDP-099``
     - an error planted by ``::sdp::fail_at``

For tests, setting ``::sdp::fail_at`` to ``snapshot``, ``engine``,
``trial``, ``confirm``, ``region`` or ``outputs`` before ``sdp::run`` raises
``SDP-099`` right after the first such step, so that restore can be checked
at each point.

Legality check
==============

After the last edit the front end checks, for every array cell and every cell
that the tool legalized: the cell is on a row, its x is a whole number of sites
from the row origin, x and y are multiples of the manufacturing grid, its
orientation is legal for the row and the master, it overlaps no other cell
that the tool placed, no fixed cell, no macro with its halo and no hard
blockage. OpenROAD's ``check_placement`` is not used on the whole design,
since the other cells are still globally placed.

Measurement
===========

The bars are measured on the whole block after routing and extraction, each
figure read in a fresh process. The baseline is the stock flow's best routed
result from the same frozen start (the best of at least three configurations
of the repair steps, by slow-corner setup TNS), and the tool's run uses the
baseline's settings downstream. Noise is the difference between the baseline
and an unedited rerun of it.

.. list-table::
   :header-rows: 1

   * - bar
     - rule against the baseline
     - measured by
   * - setup TNS, slow corner
     - at most two thirds, in each mode where it is negative
     - fresh OpenSTA on the sign-off netlist and parasitics, committed SDC,
       5% derates
   * - setup WNS, slow corner
     - not worse, in each mode
     - as above
   * - placement
     - legal, arrays on sites
     - sign-off placement check, ``sdp::integrity``
   * - routing
     - no DRC violation that the baseline lacks
     - sign-off routing and DRC checks
   * - hold, slew, capacitance, overflow
     - not worse than the noise
     - fast-corner hold from OpenSTA, electrical checks, global-route report
   * - standard-cell area
     - within 1%
     - sign-off area figure
   * - equivalence
     - routed netlist proved equal to the synthesized one
     - sign-off equivalence check
