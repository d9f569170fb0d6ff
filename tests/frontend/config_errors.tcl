source [file join [file dirname [info script]] prologue.tcl]

# configuration errors stop the run before any edit
set case [check::env SDP_CASE]
check::begin errors_config
set dir [check::workdir errors_config]
cases::load $case
set good [check::read_text [cases::config $case $dir]]
set lines [split [string trimright $good \n] \n]
set slow [lsearch -inline -glob $lines "corner slow *"]
set fast [lsearch -inline -glob $lines "corner fast *"]
set mode [lsearch -inline -glob $lines "mode *"]
set rc [lsearch -inline -glob $lines "rc *"]

# each entry: name, line number of the fault (0 when none), text
set broken [list \
  version 1 [join [list "sdp-config 2" $slow $fast $mode] \n] \
  statement 4 [join [list "sdp-config 1" $slow $fast "scene func slow" $mode] \n] \
  key 5 [join [list "sdp-config 1" $slow $fast $mode "param cone_width 3"] \n] \
  fraction 5 [join [list "sdp-config 1" $slow $fast $mode "param candidate_fraction -0.5"] \n] \
  width 5 [join [list "sdp-config 1" $slow $fast $mode "param min_width 0"] \n] \
  repair 5 [join [list "sdp-config 1" $slow $fast $mode "param scratch_repair 2"] \n] \
  number 5 [join [list "sdp-config 1" $slow $fast $mode "param max_trials many"] \n] \
  split_range 5 [join [list "sdp-config 1" $slow $fast $mode "param stage_split 2"] \n] \
  split_word 5 [join [list "sdp-config 1" $slow $fast $mode "param stage_split x"] \n] \
  guard_range 5 [join [list "sdp-config 1" $slow $fast $mode "param wire_guard 2"] \n] \
  guard_word 5 [join [list "sdp-config 1" $slow $fast $mode "param wire_guard x"] \n] \
  role_twice 3 [join [list "sdp-config 1" $slow [regsub {^corner fast fast} $fast "corner other slow"] $mode] \n] \
  role_missing 0 [join [list "sdp-config 1" $slow $mode] \n] \
  no_mode 0 [join [list "sdp-config 1" $slow $fast] \n] \
  mode_without_sdc 4 [join [list "sdp-config 1" $slow $fast "mode func"] \n] \
  unset_variable 2 [join [list "sdp-config 1" "$slow \$SDP_TEST_UNSET_VARIABLE/extra.lib" $fast $mode] \n] \
  no_match 3 [join [list "sdp-config 1" $slow "$fast /nonexistent/folder/*.lib" $mode] \n] \
]
unset -nocomplain ::env(SDP_TEST_UNSET_VARIABLE)

set start [db::dump]
db::load_frontend
foreach {name line text} $broken {
  set config [file join $dir $name.cfg]
  check::write_text $config "$text\n$rc\n"
  set out [file join $dir out_$name]
  lassign [db::try [list sdp::run -config $config -out $out]] outcome message
  if {$outcome ne "error" || ![string match SDP-006* $message]} {
    check::fail "$name: expected SDP-006, got $outcome '$message'"
    continue
  }
  check::that {[string first $name.cfg $message] >= 0} "$name: message '$message' does not name the file"
  if {$line > 0} {
    check::that {[check::mentions $message $line]} "$name: message '$message' does not give line $line"
  }
  db::same [db::dump] $start "database after $name"
  check_error_outputs $out SDP-006
}

# the split setting itself is valid and reaches the engine
set config [file join $dir split.cfg]
check::write_text $config "[join [list "sdp-config 1" $slow $fast $mode "param stage_split 1" $rc] \n]\n"
set out [file join $dir out_split]
lassign [db::try [list sdp::extract -config $config -out $out]] outcome message
if {[check::equal $outcome ok "sdp::extract with stage_split 1 ($message)"]} {
  set snapshot [split [check::read_text [check::need_file [file join $out snapshot.txt] "snapshot of the split configuration"]] \n]
  check::that {"param stage_split 1" in $snapshot} "snapshot of the split configuration lacks 'param stage_split 1'"
}
db::same [db::dump] $start "database after the split configuration"

# the guard setting reaches the snapshot, 0 by default
foreach {name setting} {guard_default "" guard_on "param wire_guard 1"} {
  set lines [list "sdp-config 1" $slow $fast $mode $rc]
  if {$setting ne ""} {
    lappend lines $setting
  }
  set config [file join $dir $name.cfg]
  check::write_text $config "[join $lines \n]\n"
  set out [file join $dir out_$name]
  set want [expr {$setting eq "" ? "param wire_guard 0" : $setting}]
  lassign [db::try [list sdp::extract -config $config -out $out]] outcome message
  if {[check::equal $outcome ok "sdp::extract with '$want' ($message)"]} {
    set snapshot [split [check::read_text [check::need_file [file join $out snapshot.txt] "snapshot of $name.cfg"]] \n]
    check::that {$want in $snapshot} "snapshot of $name.cfg lacks '$want'"
  }
  db::same [db::dump] $start "database after $name.cfg"
}

set missing [file join $dir no_such.cfg]
db::expect_error [list sdp::run -config $missing -out [file join $dir out_missing]] SDP-006 "missing configuration"
db::expect_error [list sdp::extract -config [file join $dir key.cfg] -out [file join $dir out_extract]] SDP-006 \
    "sdp::extract with an unknown key"
db::same [db::dump] $start "database after the last configuration error"
check::finish
