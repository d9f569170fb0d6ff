source [file join [file dirname [info script]] chains.tcl]

global_route -start_incremental
lsu_remove_rebuffer_chains
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
