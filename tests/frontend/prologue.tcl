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
