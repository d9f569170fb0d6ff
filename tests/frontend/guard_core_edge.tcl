source [file join [file dirname [info script]] prologue.tcl]

# the run's result with the rows along the core's lower edge left out, as
# under macros on that edge, and the core kept as it was
set case [check::env SDP_CASE]
check::begin guard_core_edge_$case
set dir [check::workdir guard_core_edge_$case]
read_db [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
set block [db::block]

proc core {} {
  return [db::box [[db::block] getCoreArea]]
}

proc set_core {box} {
  set rect [odb::Rect]
  $rect init {*}$box
  [db::block] setCoreArea $rect
}

set start_core [core]
lassign $start_core core_x0 core_y0 core_x1 core_y1

set env(VU_GUARD) [file join [check::env SDP_REPO] tcl sdp.tcl]
source [check::need_file [file join [check::env SDP_REPO] flow vu hooks guard.tcl] "guard hook"]
check::that {[info commands ::vu_stock_check_placement] ne ""} "the guard hook leaves check_placement unwrapped"

proc core_call {command want label} {
  lassign [db::try $command] outcome result
  if {$outcome ne "ok"} {
    check::stop "$command: $result"
  }
  if {$want ne ""} {
    check::equal $result $want "$command $label"
  }
}

# four rows keep the lowest row's orientation, and only taps lie on them
set cut [cut_lowest_rows 4]
check::equal [core] $start_core "test case: core after the cut"

# guarded detailed placement and its check
lassign [db::try detailed_placement] outcome message
if {$outcome ne "ok"} {
  check::stop "detailed placement with the hook: $message"
}
check::equal [core] $start_core "core after detailed placement"
lassign [db::try {check_placement -verbose}] outcome message
check::equal $outcome ok "check_placement with the hook: $message"
check::equal [core] $start_core "core after check_placement"
lassign [db::try [list sdp::integrity -out [file join $dir integrity.txt]]] outcome share
check::equal $share 1.000000 "share of array cells on their sites after detailed placement"

# the stock check on the same placement looks for group cells four rows too high
lassign [db::try {::vu_stock_check_placement -verbose}] outcome message
check::note "stock check_placement: $outcome $message"
check::equal $outcome error "stock check_placement with the core below the lowest row"
check::that {[string match *DPL-0033* $message] || [string match -nocase *range* $message]} \
    "stock check_placement failed with '$message', not DPL-0033 or a range error"
check::equal [core] $start_core "core after the stock check_placement"

# nested calls raise once and put back once
set raised [list $core_x0 $cut $core_x1 $core_y1]
core_call sdp::core_begin 1 "(outer)"
check::equal [core] $raised "core inside the outer sdp::core_begin"
core_call sdp::core_begin 0 "(inner)"
check::equal [core] $raised "core inside the inner sdp::core_begin"
core_call sdp::core_end 0 "(inner)"
check::equal [core] $raised "core after the inner sdp::core_end"
core_call sdp::core_end 1 "(outer)"
check::equal [core] $start_core "core after the outer sdp::core_end"

# the guard raises it too
core_call sdp::guard_begin "" ""
check::equal [core] $raised "core inside the guard"
core_call sdp::guard_end "" ""
check::equal [core] $start_core "core after the guard"

# a lowest row on the core's edge leaves the core alone
set_core $raised
core_call sdp::core_begin 0 "with the lowest row on the core's edge"
check::equal [core] $raised "core inside sdp::core_begin with the lowest row on the core's edge"
core_call sdp::core_end 0 "with the lowest row on the core's edge"
set_core $start_core

# no groups, no change
foreach group [$block getGroups] {
  if {[string match sdp_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
core_call sdp::core_begin 0 "without sdp groups"
check::equal [core] $start_core "core inside sdp::core_begin without sdp groups"
core_call sdp::core_end 0 "without sdp groups"
check::equal [core] $start_core "core after sdp::core_end without sdp groups"
check::finish
