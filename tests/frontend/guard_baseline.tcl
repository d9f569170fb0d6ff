source [file join [file dirname [info script]] prologue.tcl]

# without the tool's groups the guard changes nothing
set case [check::env SDP_CASE]
check::begin guard_baseline_$case
set dir [check::workdir guard_baseline_$case]
cases::load $case
set start [db::dump]
set saved {}
foreach inst [[db::block] getInsts] {
  dict set saved [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

detailed_placement
set plain [db::dump]
check::that {$plain ne $start} "test case: detailed placement moved nothing"

foreach inst [[db::block] getInsts] {
  lassign [dict get $saved [$inst getName]] location orient status
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
db::same [db::dump] $start "test case: start restored"

db::load_frontend
lassign [db::try sdp::guard_begin] outcome message
check::equal $outcome ok "sdp::guard_begin: $message"
db::same [db::dump] $start "database after sdp::guard_begin"
detailed_placement
lassign [db::try sdp::guard_end] outcome message
check::equal $outcome ok "sdp::guard_end: $message"
db::same [db::dump] $plain "detailed placement inside the guard against without it"
check::finish
