# repair_timing can string dozens of rebuffer cells, each driving only the
# next, on a side path and then fail on that path: 36 of them put 4.3 ns on
# the path into b_valid[0] after the tree at 7.0 ns. Chains of four or more
# are taken out again.
proc lsu_remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        set load [[lindex $loads 0] getInst]
        if {[string match rebuffer* [$load getName]]} { dict set next [$inst getName] [$load getName] }
      }
    }
  }
  set names {}
  foreach head [dict keys $next] {
    if {$head in [dict values $next]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= 4} { lappend names {*}$chain }
  }
  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names { get_cells $name }]
  }
  puts "chains: [llength $names] rebuffer cells in chains of four or more removed"
}
