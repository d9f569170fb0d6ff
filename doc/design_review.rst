=============
Design review
=============

The plan of sdp was reviewed before any design work by reviewers who had only
the requirements and the plan, each working concrete inputs through it to find
a wrong or illegal result. A second reading of the plan against the
requirements added the cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Test names are CTest names. A row whose test or
run has not landed says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The scalar register file's read port and the bank crossbar feed all
       eight lanes, so one connected set of words holds every lane. No lanes
       are found and nothing is mirrored.
     - high
     - A word that feeds several register-bounded cones of one signature is a
       boundary between datapaths, never a member.
     - ``extract_lanes4``; extraction of the full vu start gives eight lanes of one structure
   * - R2
     - Repair upsizes a FIXED array cell into its FIXED neighbour, and a fence
       pushes repair buffers outside it.
     - high
     - Array cells stay PLACED in one group each, whose region is the runs
       of the array's cells and padding. The legalization guard locks
       unresized array cells around each detailed placement, puts resized
       cells and new buffers on array nets on free runs of the region, and
       releases a cell that no run holds.
     - ``guard_array_sram1``, ``guard_adopt_*``, ``guard_core_edge_sram1``, ``release_arrays_sram1``, ``integrity_check_sram1``, ``region_rules_sram1``, ``guard_baseline_mac8``, ``run_checks_sram1``; ``flow/vu/ci_sdp.sh`` and ``flow/lsu/ci_sdp.sh`` in CI (array integrity after global routing, failing below a share of 1 or with no array cell); the full vu run with integrity 1.0 after detailed placement, global routing and routing, and the nothing-selected run, which gives the baseline's routed digests with the guard installed (``runs/sdp-vu-routed.md``)
   * - R3
     - An array that shortens a short path by a few ps is undone because
       fast-corner hold slack falls below the start.
     - high
     - Hold rejects a trial only below a floor of 5% of the period, or when
       the new hold endpoints exceed the array's padding reserve.
     - ``judge_rules``; the full vu run, with no hold violation in any scene after routing (``runs/sdp-vu-routed.md``)
   * - R4
     - Ten kept trials each lose a little WNS within a tolerance, and a trial
       that helps one mode's TNS and hurts the other's is kept.
     - high
     - No tolerance. WNS is compared with the start and TNS must improve in
       each mode where it is negative. The final state is timed again and
       arrays are dropped until the rules hold.
     - ``judge_rules``
   * - R5
     - ASAP7 has no enable flop, so grouping by shared nets transposes the
       register file into 32 words of one bit position each.
     - high
     - Enables and selects come from Liberty function cofactors.
     - ``extract_regfile32``
   * - R6
     - Bands cut at taps and via stacks are one row tall, and a lane mirrored
       about a row boundary lands on its neighbour's taps.
     - high
     - Bands are cut only where every row is cut. Taps, endcaps and via
       keep-outs are masked sites, and each lane is legalized against its own
       rows.
     - ``engine_sites_rules``, ``engine_placement``, ``engine_plan_rules``, ``sites_stock_asap7``
   * - R7
     - The ASAP7 tap cell has no Liberty, and a master without Liberty stops
       every run.
     - high
     - Physical-only classes need no Liberty and are obstacles.
     - ``sites_stock_asap7``, ``errors_no_liberty``; the vu start loads in ``flow/vu/ci_sdp.sh``
   * - R8
     - A trial timed before legalization reads overlapping cells, and
       re-spreading in each trial takes hours.
     - high
     - Each trial legalizes only the cells that it displaces, with arrays
       locked, and all lanes of a structure go in one trial.
     - trial times of the reduced vu in ``flow/vu/ci_sdp.sh``; full vu trial times of 17.2 to 31.4 s (``runs/sdp-vu-3.md``, ``runs/sdp-vu-routed.md``)
   * - R9
     - Restore after an error leaves regions and groups behind, and a
       whole-design placement check fails on globally placed cells.
     - medium
     - Restore destroys what the run made. Legality is checked only on the
       cells that the tool placed.
     - ``errors_fail_region`` and the other ``errors_*`` tests
   * - R10
     - Renaming in place keeps order and positions, so a name- or
       order-dependent extraction still passes, and nothing tests a netlist
       drop.
     - medium
     - The rename test also shuffles order and moves cells. A second
       synthesis with another script and width is compared with the RTL
       buses.
     - ``extract_rename_lanes4``, ``extract_rename_mac8``, ``extract_netlist_drop_lanes4``, ``extract_netlist_drop_lanes4_drop``
   * - R11
     - IHP SRAM pins interleave buses with a gap, and the narrowest reset flop
       is wider than the pin pitch.
     - medium
     - Macro pin words by bus name and index, each slice aligned to its own
       pin, two tiers where a slice is wider than its pitch.
     - not built yet (second release)
   * - R12
     - One-row slices leave bit 31 about 8 um from its fakeram pin.
     - medium
     - The slice pitch is the whole-row ratio nearest the pin pitch.
     - ``place_sram1``, ``engine_placement``
   * - R13
     - Nine full runs do not fit a session, and three noise reruns record
       zero.
     - medium
     - The clock is set from one routed run and the start is frozen. Noise
       comes from one rerun that must reproduce the baseline and one pass
       through the tool with nothing selected.
     - ``runs/vu-start.md``, ``runs/vu-baseline.md`` (rerun with equal digests), ``runs/sdp-vu-routed.md`` (nothing selected, equal routed digests), all on the first start; on the second start, ``runs/vu-clock-2.md`` (clock check), ``runs/vu-start-2.md`` and ``runs/vu-baseline-2.md`` (rerun and nothing selected with the baseline's routed digests)
   * - R14
     - The reduced vu cannot meet CI's time with the full register file and
       sequencer.
     - medium
     - The CI configuration has at most 5,000 cells and runs through the
       tool, legalization and global routing.
     - ``flow/vu/ci.sh`` and ``flow/vu/ci_sdp.sh`` in CI, with their recorded times
   * - R15
     - A lane whose array folds into the channel at x = 18.7 to 29.0 um,
       mirrored about the common edge at x = 30.5 um, puts its copy over the
       SRAM at 29.0 to 37.3 um, and the copy faces a side of the next SRAM
       that has no pins.
     - high
     - Each lane's array is derived from its own global placement, and lanes
       share only the slice order. A mirrored copy is used only where its
       image is legal in every part, against bands, cuts, macros and masked
       sites. Otherwise the cells take the orientation of their rows.
     - ``engine_derived_mirror`` (an image over a macro gives the lane its
       own array, unmirrored; legal images about a vertical line and about a
       row boundary give the copy), ``engine_derived_pins``
   * - R16
     - A multiplier slice of about 180 cells (27 to 55 um of cells) is
       assigned one track of a 10 um channel, and a second tier added
       afterwards lands on the next slice's track.
     - high
     - A slice takes as many consecutive tracks as its cells, padding and
       masked sites need at their usable width, inside the least-cost ordered
       assignment. No tier is added afterwards.
     - ``engine_derive`` (against an exhaustive search),
       ``engine_derived_channel``
   * - R17
     - The kept array gained 28.6 ps at placement and lost 11.9 ps after
       routing, and a confirmation with ideal clocks sees neither the tree's
       offsets of up to 165 ps nor new arrivals at moved flops.
     - medium
     - The 40.5 ps swing is split into parasitics, clock arrival and post-tree
       repair. The kept selection is confirmed on a scratch global route, and
       with ``confirm tree`` on a scratch clock tree as well, dropping arrays
       last kept first.
     - ``runs/sdp-vu-swing.md`` (the decomposition: parasitics -293.0 ps,
       clock arrival +395.5 ps, post-tree repair -153.7 ps),
       ``confirm_sram1``
   * - R18
     - With failing slacks spread evenly from -0.10P to 0 and 0.1P of
       wire-dependent delay per path, halving the wire delay cuts TNS by 75%
       while the wire share is 10%, so a share stated as the limit would
       close a bar that is within reach.
     - medium
     - The bound is the sum over failing endpoints of the lesser of the
       negative slack and the wire-dependent delay, against a third of TNS.
       Attempts are counted by method on the current frozen start.
     - ``runs/vu-bound-1.md`` (the first start's baseline, 4,220.5 ps
       against 1,428.1 ps); ``runs/vu-bound-2.md`` (the second start's
       baseline, 3,151.7 ps against 1,052.4 ps)
   * - R19
     - Moving as many cells as the arrays move, by the same distances in
       unrelated directions, lengthens wire, and one such run gives no
       spread.
     - medium
     - Scatter is the spread of at least three routed runs whose kept arrays
       are shifted as a whole by one site or one row, which leaves wire
       length unchanged on average.
     - ``make vu-scatter`` (``flow/vu/shift.tcl``) for kept arrays; the
       tool's run on the second start kept none, so ``runs/vu-spread.md``
       (``make vu-spread``) shifts its candidate datapaths as a whole on the
       start instead: routed TNS over the baseline and three shifts spans
       197.8 ps; ``shift_regions_sram1`` (the script moves each region's
       boxes with its cells, also where a macro splits the rows); the lsu
       drop's kept array shifted east, west and north (``make lsu-scatter
       NETLIST=drop``, ``runs/lsu-drop.md``)
   * - R20
     - Byte stores to 0x20 (mask 0x01) and 0x21 (mask 0x02) wait in the
       store buffer while bank 0 is busy. A half-word load from 0x20 matches
       both, and if only the youngest matching entry forwards, byte 0 comes
       from the SRAM and is stale.
     - high
     - Each byte of a load comes from the youngest older entry whose mask
       covers it, and a load never waits for a drain while it holds a bank
       request. The order is model-checked before the store buffer RTL is
       written.
     - ``make model`` (the order models, at two entries and one word); the
       forwarding cases of the lsu testbench (``tb/lsu``), narrow stores
       followed by a wider load, at both positions of the forwarding
       register
   * - R21
     - A 64-bit register of ``sg13g2_dfrbpq_1`` (27 sites) against the
       23-site ``A_DIN`` pitch takes two tracks a slice. The array spans about
       1,440 um beside a 784.48 um macro, bit 63 lands about 700 um from its
       pin over the next bank's pins, and that bank's array has no fit.
     - high
     - Where bits run along the sites, slices are staggered over
       k = ceil((widest cell + padding) / pitch) tiers of rows, slice i in
       tier i mod k, and the assignment counts capacity per tier.
     - ``derived_tiers_ihp`` (64 ``sg13g2_dfrbpq_1`` flops on two
       ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks side by side, every flop
       legal and within one pitch of its pin); the full-size lsu run, which
       has not been made
   * - R22
     - The IHP SRAM's ``A_DIN`` and ``A_BM`` need about 1.05 ns of hold at
       the slow corner and 0.4 ns at the fast corner, against a flop
       clock-to-output of 0.35 and 0.15 ns, so every write pin starts 0.26 to
       0.7 ns short. A floor on absolute hold slack rejects every trial, and a
       reserve of a few padding sites cannot hold the one or two 9-site delay
       cells that each pin needs.
     - medium
     - A trial is charged only with the change that it makes to hold slack
       and to the hold buffers needed, at both corners. The reserve of slices
       that drive such macro inputs is sized from the macro's hold figures.
     - ``select_hold_ihp`` (the IHP SRAM Liberty, where an array that leaves
       hold unchanged is kept), ``judge_hold``; the guard and integrity
       figures of the full-size lsu run, which has not been made
   * - R23
     - With legalization at the hand-off, the run with nothing selected
       legalizes every cell of vu and routes about 220 ps of TNS better. It
       becomes the noise against which hold, slew, capacitance and overflow
       are judged, while a true rerun has none, and the 220 ps, a fifth of
       the bar, is the flow's detailed placement credited to the tool.
     - high
     - The noise run through the tool makes no edit, and its digests equal
       the start's. Each block also gets a stock run from its start legalized
       once, and the TNS bar is judged against the better of the baseline and
       that control. The report and the README give the two gains apart.
     - the noise runs of vu and of both lsu netlists, with their digests; the
       legalized controls; the compare step reading the better reference
       (``flow/judge/compare.tcl -control``); the tests ``handoff_*``. On vu
       the nothing-selected run writes the start unchanged and the legalized
       control was routed again with equal figures; on both lsu netlists the
       nothing-selected run hands back the start file and the legalized
       control was routed (drop at 11.3 ns: -133,280.1 ps against the
       baseline's -84,240.7 ps, ``runs/lsu-drop.md``)
   * - R24
     - The first netlist's best stock configuration is margin and the
       second's is default, or the wider lanes push the second netlist's WNS
       out of the 5 to 10% window. The tool's run then uses other downstream
       settings than its baseline, or the flow files are edited by hand.
     - medium
     - Each netlist's clock period and downstream repair configuration are
       outputs of its frozen measurement, kept in a committed record that
       the flow reads. The tool's configuration and the flow settings up to
       the start stay unchanged, and their digests are recorded.
     - the drop's run record (``runs/lsu-drop.md``), with the digests of the
       tool's configuration and the flow settings for both netlists and of
       both measurement records, equal but for the parameter sets and the
       records; the drop's clock and baseline (treeonly at 11.3 ns) come
       from its own stock runs, and the tool's run uses that configuration
   * - S1
     - Trials are timed before repair, so an unbuffered 256-load select at
       -600 ps rejects a useful multiplier array and rewards arrays that only
       shorten that net.
     - high
     - Start and trials are timed after a scratch ``repair_design`` under an
       ECO journal that is undone at the end.
     - ``select_repair_1``, ``select_repair_0``
   * - S2
     - Each entry word of a two-read-port register file feeds two read cones
       of one signature, so every storage flop becomes a boundary and leaves
       every array.
     - high
     - Entry words that meet bit for bit in the same read multiplexers form
       one register-file datapath before the boundary rule.
     - ``extract_regfile2p``
   * - S3
     - Eight lanes in step share clock, reset and enable, so their
       accumulators fall into one 256-bit word.
     - high
     - The control signature only forms candidate groups, which are split by
       stage and by connected data cones.
     - ``extract_accumulators``
   * - S4
     - Product bits 7 to 15 of an 8 by 8 multiplier have equal supports, so
       their order falls back to placement.
     - medium
     - Ties are broken by forward cones, then by inclusion among internal
       carry nets.
     - ``extract_mac8``
   * - S5
     - A lane mirrored about a row boundary puts its bit 0 at the top while
       its SRAM's bit 0 pin is at the bottom.
     - medium
     - Slices are ordered by each lane's own anchor pins. The whole lane is
       mirrored along its bit axis only where its anchor is mirrored.
     - ``place_sram2``
   * - S6
     - A via keep-out is dropped where the stock run happened to place a
       filler under the via, and a later netlist puts a pin there.
     - medium
     - Keep-outs come from via and pin geometry for each master and
       orientation at every via. Routed runs only check the rule.
     - ``engine_sites_rules``, ``sites_stock_asap7``
