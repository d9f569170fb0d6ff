source [file join [file dirname [info script]] prologue.tcl]

setup lanes4

# one broadcast operand bounds four lane datapaths of one structure
set scalar [ex::check_bus $words $buses s_q 0]
set structures {}
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set result [ex::check_bus $words $buses lane_g\[$lane\].y_q]
  if {$result eq ""} continue
  set path [ex::sole_path $paths $result "the result of lane $lane"]
  if {$path eq ""} continue
  lappend structures [dict get $paths $path structure]
  lappend lanes [dict get $paths $path lane]
  check::equal [dict get $paths $path width] 8 "width of lane $lane"
  if {$scalar ne ""} {
    check::that {$scalar ni [dict get $paths $path members]} "the broadcast operand is a member of lane $lane"
    check::that {$scalar in [dict get $paths $path boundaries]} "the broadcast operand does not bound lane $lane"
  }
  foreach other {0 1 2 3} {
    if {$other == $lane} continue
    set foreign [ex::find_word $words [ex::bus_insts $buses lane_g\[$other\].y_q] "result of lane $other"]
    check::that {$foreign eq "" || $foreign ni [dict get $paths $path members]} \
        "lane $lane holds the result of lane $other"
  }
}
check::equal [llength [lsort -unique $structures]] 1 "structures among the four lanes"
check::equal [llength [lsort -unique $lanes]] 4 "distinct lane numbers"
check::finish
