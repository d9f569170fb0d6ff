source [file join [file dirname [info script]] prologue.tcl]

# the RTL buses of the lanes block, kept here as the ground truth
set case [check::env SDP_CASE]
set width [check::env SDP_WIDTH]
set count [expr {[info exists ::env(SDP_LANES)] ? $::env(SDP_LANES) : 4}]
set rtl [list s_q $width]
for {set lane 0} {$lane < $count} {incr lane} {
  lappend rtl lane_g\[$lane\].x_q $width lane_g\[$lane\].y_q $width
}

setup $case extract_netlist_drop_$case

check::same_set [dict keys $buses] [dict keys $rtl] "register buses in the netlist"
set ids {}
dict for {bus bits} $rtl {
  check::equal [llength [ex::bus_insts $buses $bus]] $bits "flops of $bus"
  dict set ids $bus [ex::check_bus $words $buses $bus [string match *y_q $bus]]
}

set lanes {}
set numbers {}
for {set lane 0} {$lane < $count} {incr lane} {
  set result [dict get $ids lane_g\[$lane\].y_q]
  if {$result eq ""} continue
  set path [ex::sole_path $paths $result "lane $lane"]
  if {$path eq ""} continue
  check::equal [dict get $paths $path width] $width "width of lane $lane"
  set operand [dict get $ids lane_g\[$lane\].x_q]
  check::that {$operand eq "" || $operand in [concat [dict get $paths $path members] [dict get $paths $path boundaries]]} \
      "the operand of lane $lane neither belongs to nor bounds its datapath"
  set scalar [dict get $ids s_q]
  check::that {$scalar eq "" || $scalar ni [dict get $paths $path members]} "the broadcast operand is a member of lane $lane"
  dict set lanes [dict get $paths $path structure] $lane 1
  lappend numbers [dict get $paths $path lane]
}
check::equal [dict size $lanes] 1 "structures of the $count lanes"
check::equal [llength [lsort -unique $numbers]] $count "distinct lane numbers"
check::finish
