source [file join [file dirname [info script]] prologue.tcl]

set case [check::env SDP_CASE]
check::begin replay_$case
set dir [check::workdir replay_$case]
set run [run_dir $case]
set changes [check::need_file [file join $run out changes.tcl] "change list of the run"]
set final [db::read_dump [check::need_file [file join $run final.dump] "dump after the run"]]
set lines [split [check::read_text $changes] \n]
set header [lsearch -inline -glob $lines "sdp::replay_header *"]
set place [lsearch -inline -glob $lines "sdp::replay_place *"]
if {$header eq "" || $place eq ""} {
  check::stop "the change list has no header or no placement"
}

cases::load $case
set start [db::dump]
db::load_frontend

# a database that differs by one site is refused and left alone
set inst ""
foreach candidate [[db::block] getInsts] {
  if {[[$candidate getMaster] getType] eq "CORE" && ![$candidate isFixed]} {
    set inst $candidate
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
set changed [db::dump]
db::expect_error [list sdp::replay $changes] SDP-008 "replay on a database moved by one site"
db::same [db::dump] $changed "moved database after the refused replay"
$inst setLocation $x $y
db::same [db::dump] $start "test case: database back at the start"

# files that are not change lists
set escaped [file join $dir escaped]
set bad [dict create \
  no_header "$place\n" \
  late_header "$place\n$header\n" \
  version "[regsub -- {-version 1} $header {-version 2}]\n$place\n" \
  script "$header\n$place\nexec touch [list $escaped]\n" \
  plain "puts hello\n"]
dict for {name text} $bad {
  set file [file join $dir $name.tcl]
  check::write_text $file $text
  db::expect_error [list sdp::replay $file] SDP-008 "replay of $name"
  db::same [db::dump] $start "database after the refused $name"
}
check::that {![file exists $escaped]} "a change list ran a command outside the replay set"

# the start takes the placement, regions and groups of the run
lassign [db::try [list sdp::replay $changes]] outcome message
if {$outcome ne "ok"} {
  check::stop "replay on the start failed: $message"
}
db::same [db::dump] $final "database after the replay against the run"
check::finish
