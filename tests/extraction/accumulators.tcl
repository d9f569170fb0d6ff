source [file join [file dirname [info script]] prologue.tcl]

set case [expr {[info exists ::env(SDP_CASE)] ? $::env(SDP_CASE) : "accumulators"}]
set count [expr {[info exists ::env(SDP_LANES)] ? $::env(SDP_LANES) : 8}]
setup $case extract_$case

# lanes in step with one enable give a word each, not one, and the lanes
# are datapaths of one structure
set found 0
set structures {}
set numbers {}
for {set lane 0} {$lane < $count} {incr lane} {
  set id [ex::check_bus $words $buses lane_g\[$lane\].acc_q]
  if {$id eq ""} continue
  incr found
  set path [ex::sole_path $paths $id "the accumulator of lane $lane"]
  if {$path eq ""} continue
  lappend structures [dict get $paths $path structure]
  lappend numbers [dict get $paths $path lane]
}
check::equal $found $count "accumulator words, one per lane"
check::equal [llength [lsort -unique $structures]] 1 "structures among the $count lanes"
check::equal [llength [lsort -unique $numbers]] $count "distinct lane numbers"
set all {}
for {set lane 0} {$lane < $count} {incr lane} {
  lappend all {*}[ex::bus_insts $buses lane_g\[$lane\].acc_q]
}
dict for {id word} $words {
  set lanes {}
  foreach inst [ex::word_insts $words $id] {
    if {$inst in $all && [regexp {lane_g\[(\d+)\]} [ex::plain $inst] -> lane]} {
      dict set lanes $lane 1
    }
  }
  check::that {[dict size $lanes] <= 1} "word $id mixes the accumulators of lanes [dict keys $lanes]"
}
check::finish
