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

# the lowest row of the loaded design
proc lowest_row {} {
  return [tcl::mathfunc::min {*}[lmap row [[db::block] getRows] {[$row getBBox] yMin}]]
}

# the rows below COUNT row heights above the core's lower edge, and the taps
# on them, are removed, as where macros on that edge leave rows out, while
# the core stays. The lowest row must lie on the core's edge before, only
# taps and no cell of an sdp group may lie below the cut, and the lowest row
# lies on the cut after. Returns the cut's y.
proc cut_lowest_rows {count} {
  set block [db::block]
  set members {}
  foreach group [$block getGroups] {
    if {[string match sdp_* [$group getName]]} {
      lappend members {*}[$group getInsts]
    }
  }
  if {[llength $members] == 0} {
    check::stop "no sdp group in the database after the run"
  }
  set core_y0 [lindex [db::box [$block getCoreArea]] 1]
  check::equal [lowest_row] $core_y0 "test case: lowest row against the core's lower edge before the cut"
  set row_box [[lindex [$block getRows] 0] getBBox]
  set cut [expr {$core_y0 + $count * ([$row_box yMax] - [$row_box yMin])}]
  foreach inst $members {
    check::that {[lindex [$inst getLocation] 1] >= $cut} "test case: array cell [ex::plain [$inst getName]] below the cut at $cut"
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] >= $cut} continue
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      check::stop "test case: [ex::plain [$inst getName]] ([[$inst getMaster] getName]) lies below the cut at $cut"
    }
    odb::dbInst_destroy $inst
    incr taps
  }
  set rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $cut} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  check::note "$rows rows and $taps taps below y $cut removed, lowest row at [lowest_row]"
  check::equal [lowest_row] $cut "test case: lowest row after the cut"
  return $cut
}
