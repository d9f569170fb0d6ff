# Planted faults

CI plants each fault of `faults.tsv` in its own copy of the checkout and fails
unless the fault's check catches it. `draw.tcl` draws lines at random from the
files that it is given and takes each line's fault from a fixed list of
operators (relational, logical and arithmetic operators swapped, an integer
constant raised by one, a number in a constraint or setting doubled). Rows are
only ever added. A row whose line is renamed, moved or rewritten keeps its
fault, and its `original` and `faulty` columns are updated to the new text by
hand. A row leaves the table only if its line no longer builds or its logic is
deleted. A fault shown to be equivalent stays listed with `equivalent:` and
the proof in its note, and another is drawn.

| check | run in the copy |
|---|---|
| engine | build, then `ctest -L unit` |
| frontend | build, then `ctest -L 'unit|frontend'`, since the trial verdicts are unit tests |
| constraints, flow | `flow/vu/ci.sh`: the reduced vu through global placement and `signoff run --early` |
| lsu-constraints, lsu-flow | `flow/lsu/ci.sh`: the reduced lsu through global placement, its estimated setup slack at both corners and `signoff run --early` |

`draw.tcl` gives every flow file the vu's check, so rows drawn from
`flow/lsu/` have their check set to the lsu's by hand.

`faults/run.sh [ID...]` runs them and ends with a count. It fails when a fault
is missed, when a line cannot be found, or when fewer than three are caught.

## History

The first run of the table missed F3, which divides a datapath's TNS by the
design's TNS when that is zero and writes an undefined share. No test planned
a design that meets timing. `engine_plan_rules` now has that case and catches
F3.

F5 and F6, drawn from the lsu's constraints, make them tighter (a doubled
SRAM derate and a doubled output budget). `signoff run --early` holds
constraints only to being no easier than the specification, so it passes
both. The reduced lsu meets its clock at placement, and its slack check
catches them (-3792.4 and -1465.7 ps at the slow corner).
