source [file join [file dirname [info script]] prologue.tcl]

setup accumulators

# eight lanes in step with one enable give eight words, not one
set found 0
for {set lane 0} {$lane < 8} {incr lane} {
  if {[ex::check_bus $words $buses lane_g\[$lane\].acc_q] ne ""} {
    incr found
  }
}
check::equal $found 8 "accumulator words, one per lane"
set all {}
for {set lane 0} {$lane < 8} {incr lane} {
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
