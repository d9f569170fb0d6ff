set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check db cases extract sites plan} {
  source [file join $tests lib $library.tcl]
}

# outputs that an error must not leave behind
proc check_error_outputs {out code} {
  set report [file join $out report.txt]
  if {[check::that {[file isfile $report]} "no report.txt after $code"]} {
    set first [lindex [split [check::read_text $report] \n] 0]
    check::equal $first "sdp: error $code" "status line of report.txt"
  }
  foreach name {sdp.def changes.tcl left.tsv snapshot.txt plan.txt} {
    check::that {![file exists [file join $out $name]]} "$name written despite $code"
  }
}

proc run_dir {case} {
  return [file join [check::env SDP_TEST_WORK] run_$case]
}

# COMMANDS on the start of CASE in a fresh session; the dump after them, or a failure
proc fresh_dump {case dir name commands} {
  set dump [file join $dir $name.dump]
  set script [file join $dir $name.tcl]
  set log [file join $dir $name.log]
  set lines [list "source [list [file join $::tests lib check.tcl]]" \
      "source [list [file join $::tests lib db.tcl]]" "read_db [list [cases::db $case]]"]
  lappend lines {*}$commands "db::write_dump [list $dump]"
  check::write_text $script "[join $lines \n]\n"
  if {[catch {exec openroad -no_init -exit $script > $log 2>@1} message] || ![file isfile $dump]} {
    check::fail "$name on the start failed: $message (see $log)"
    return ""
  }
  return [db::read_dump $dump]
}
