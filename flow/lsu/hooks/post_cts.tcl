source $::env(LSU_GUARD_HOOK)
source [file join [file dirname [info script]] chains.tcl]

# port budgets follow the tree, so the SDC is read again before repair
set ::clock_tree_built 1
source $::env(LSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
lsu_remove_rebuffer_chains

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
