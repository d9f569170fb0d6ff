source [file join [file dirname [info script]] prologue.tcl]

# sram1 with a route file that gives M4 and M5 a hundred times the kit's
# resistance, so that the parasitics of the confirmation's scratch global
# route are far worse than the placement estimate on the nets that reach
# the SRAM's M4 pins. With `confirm none` the read lane's trial is kept on
# placement timing, and with `confirm route` the confirmation must drop it.
set case sram1
set mode [expr {[info exists ::env(SDP_CONFIRM_MODE)] ? $::env(SDP_CONFIRM_MODE) : ""}]
set dir [file join [check::env SDP_TEST_WORK] confirm_$case]

proc write_config {dir confirm} {
  global case
  set route [file join $dir route.tcl]
  check::write_text $route [join {
    "set_layer_rc -layer M4 -resistance 2.03083 -capacitance 1.89434E-01"
    "set_layer_rc -layer M5 -resistance 1.93005 -capacitance 1.71593E-01"
  } \n]\n
  set config [cases::config $case [file join $dir $confirm] [list confirm $confirm]]
  set channel [open $config a]
  puts $channel "route $route"
  close $channel
  return $config
}

# the run with `confirm none`, in a process of its own
if {$mode eq "none"} {
  cases::load $case
  db::load_frontend
  lassign [db::try [list sdp::run -config [write_config $dir none] -out [file join $dir none out]]] outcome message
  puts "confirm none: $outcome $message"
  exit [expr {$outcome eq "ok" ? 0 : 1}]
}

check::begin confirm_$case
set dir [check::workdir confirm_$case]
file mkdir [file join $dir none] [file join $dir route]
set log [file join $dir none.log]
if {[catch {exec env SDP_CONFIRM_MODE=none openroad -no_init -exit [info script] > $log 2>@1} message]} {
  check::stop "the run with confirm none failed: $message (see $log)"
}

# premise: on placement timing the trial is kept, its cells in arrays
set none_out [file join $dir none out]
set kept {}
foreach change [plan::changes [file join $none_out changes.tcl]] {
  lassign $change command inst x y orient group
  if {$command eq "replay_place" && $group ne "-"} {
    dict set kept $inst $group
  }
}
check::that {[dict size $kept] > 0} "test case: confirm none keeps no array, so the confirmation has nothing to drop"
foreach fields [plan::left [file join $none_out left.tsv]] {
  check::that {[lindex $fields 2] ne "dropped_confirm"} "confirm none: [lindex $fields 0] left as dropped_confirm"
}
check::note "confirm none: [dict size $kept] array cells kept"

# the run with `confirm route`
cases::load $case
set start [db::dump]
db::load_frontend
set out [file join $dir route out]
lassign [db::try [list sdp::run -config [write_config $dir route] -out $out]] outcome message
check::note "confirm route: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run with confirm route failed: $message"
}
set report [check::read_text [check::need_file [file join $out report.txt] report.txt]]
check::equal [lindex [split $report \n] 0] "sdp: done" "confirm route: status line of report.txt"

# the trial that placement kept is dropped: its cells are left as
# dropped_confirm with a figure in ps, and the start stands
set left {}
foreach fields [plan::left [file join $out left.tsv]] {
  lassign $fields cell path reason figure
  dict set left $cell [list $reason $figure]
}
set dropped 0
dict for {inst group} $kept {
  if {![dict exists $left $inst]} {
    check::fail "confirm route: array cell [ex::plain $inst] of confirm none is kept and not in left.tsv"
    continue
  }
  lassign [dict get $left $inst] reason figure
  if {[check::equal $reason dropped_confirm "confirm route: reason of [ex::plain $inst]"]} {
    incr dropped
    check::that {[check::is_number $figure] && $figure != 0} "confirm route: figure '$figure' of [ex::plain $inst]"
  }
}
set counted [lsearch -all -index 0 [lmap {cell data} $left {set data}] dropped_confirm]
check::that {[regexp -line {^\s*dropped_confirm\s+(\d+)\s*$} $report -> count] && $count == [llength $counted]} \
    "confirm route: report.txt gives no count of [llength $counted] for dropped_confirm"
check::note "confirm route: $dropped of [dict size $kept] cells dropped at the confirmation"

# the arrays section gives the reason as the outcome of each array of confirm none
set none_plan [plan::read [file join $none_out plan.txt]]
foreach id [dict keys [plan::arrays $none_plan]] {
  set array_outcome ""
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $id && [llength $words] >= 4} {
      set array_outcome [lindex $words 3]
    }
  }
  check::equal $array_outcome dropped_confirm "confirm route: outcome of array $id in report.txt"
}

db::same [db::dump] $start "confirm route: database against the start once every array is dropped"
foreach group [[db::block] getGroups] {
  check::that {![string match sdp_* [$group getName]]} "confirm route: group [$group getName] left after the drop"
}
foreach change [lrange [plan::changes [file join $out changes.tcl]] 1 end] {
  check::fail "confirm route: changes.tcl holds '$change' with every array dropped"
}
check::finish
