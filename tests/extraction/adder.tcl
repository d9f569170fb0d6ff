source [file join [file dirname [info script]] prologue.tcl]

set case [expr {[info exists ::env(SDP_CASE)] ? $::env(SDP_CASE) : "adder"}]
setup $case extract_$case

# the sum is ordered by the logic, the operands may be ordered by placement
set sum [ex::check_bus $words $buses s_q]
ex::check_bus $words $buses a_q 0
ex::check_bus $words $buses b_q 0
if {$sum eq ""} {
  check::finish
}

set path [ex::sole_path $paths $sum "the sum"]
if {$path ne ""} {
  check::equal [dict get $paths $path width] [llength [ex::bus_insts $buses s_q]] "datapath width"
  check::that {[ex::check_slices $words $paths $path] > 0} "no adder cell was judged"
}
check::finish
