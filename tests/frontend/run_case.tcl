source [file join [file dirname [info script]] prologue.tcl]

# the whole job on a small case, kept for the replay, guard and output tests
set case [check::env SDP_CASE]
check::begin run_$case
set dir [check::workdir run_$case]
cases::load $case
set config [cases::config $case $dir]
db::write_dump [file join $dir start.dump]
check::write_text [file join $dir start.digest] "[db::digest]\n"
set start_count [llength [[db::block] getInsts]]

db::load_frontend
set began [clock milliseconds]
lassign [db::try [list sdp::run -config $config -out [file join $dir out]]] outcome message
check::note "sdp::run took [expr {([clock milliseconds] - $began) / 1000.0}] s"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
db::write_dump [file join $dir final.dump]
write_db [file join $dir result.odb]

set report [check::need_file [file join $dir out report.txt] report]
check::equal [lindex [split [check::read_text $report] \n] 0] "sdp: done" "status line of report.txt"
check::equal [llength [[db::block] getInsts]] $start_count "instances after the run"
set groups [lmap group [[db::block] getGroups] {
  expr {[string match sdp_* [$group getName]] ? [$group getName] : [continue]}
}]
check::that {[llength $groups] > 0} "no array kept, so replay, guard and output tests have nothing to check"
check::note "kept arrays: $groups"
check::finish
