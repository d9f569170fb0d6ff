source [file join [file dirname [info script]] prologue.tcl]

# the run script as the flows start it: a run that leaves the design as it
# was read hands back the start file byte for byte, and any other run writes
# its own database
set case [check::env SDP_CASE]
set variant [check::env SDP_NOEDIT]
check::begin noedit_${variant}_$case
set dir [check::workdir noedit_${variant}_$case]
set copy_line "run_sdp: the design is unchanged, so the result is a copy of the start database"

switch $variant {
  none { set params {max_trials 0} }
  undone { set params {confirm none} }
  kept { set params {confirm none} }
  legalized { set params {confirm none handoff_legalize 1} }
  default { check::stop "unknown variant $variant" }
}
set config [cases::config $case $dir $params]

proc read_binary {path} {
  set channel [open [check::need_file $path database] rb]
  set bytes [read $channel]
  close $channel
  return $bytes
}

# the run reads a copy of the case, so that the fixture stays as built
set start_odb [file join $dir start.odb]
file copy [cases::db $case] $start_odb
set start_bytes [read_binary $start_odb]
read_db $start_odb
set start_dump [db::dump]

# the flow's variables at their fallbacks, so that the hand-off is the same
# wherever the tests are started
foreach name {CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAIL_PLACEMENT_ARGS DPO_MAX_DISPLACEMENT ENABLE_DPO SDP_MODE} {
  unset -nocomplain ::env($name)
}
engine::path
set result [file join $dir result.odb]
set log [file join $dir run_sdp.log]
set ::env(SDP_START_ODB) $start_odb
set ::env(SDP_CONFIG) $config
set ::env(SDP_OUT) [file join $dir out]
set ::env(SDP_RESULT_ODB) $result
set ::env(NUM_CORES) 2
set script [check::need_file [file join [check::env SDP_REPO] tcl run_sdp.tcl] "run script"]
if {[catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]} {
  check::stop "run_sdp.tcl failed: $message (see $log)"
}
set lines [split [check::read_text $log] \n]
set summary [lsearch -inline -regexp $lines {^sdp: \d+ of \d+ trials kept}]
if {![regexp {^sdp: (\d+) of (\d+) trials kept} $summary -> kept answered]} {
  check::stop "the log of run_sdp.tcl gives no line 'sdp: K of N trials kept' (see $log)"
}
check::note $summary
check::that {[read_binary $start_odb] eq $start_bytes} "the start database was changed by the run"
set copied [expr {[lsearch -exact $lines $copy_line] >= 0}]
set same [expr {[read_binary $result] eq $start_bytes}]
check::note "result [file size $result] bytes, start [string length $start_bytes] bytes, byte-equal $same"

# runs that select nothing, or keep nothing without the hand-off, give the start file
if {$variant in {none undone}} {
  if {$variant eq "none"} {
    check::equal $answered 0 "trials answered with max_trials 0"
  } else {
    check::that {$answered > 0 && $kept == 0} "test case: $kept of $answered trials kept, expected trials and none kept"
  }
  check::that {$same} "the result is not byte-equal to the start database"
  check::that {$copied} "the log of run_sdp.tcl does not give the line '$copy_line'"
  check::finish
}

# any other run writes a database of its own, whose placement differs
check::that {!$same} "the result is byte-equal to the start database"
check::that {!$copied} "the log of run_sdp.tcl gives the line '$copy_line' after a run that changed the design"
set dump_script [file join $dir dump.tcl]
set result_dump [file join $dir result.dump]
check::write_text $dump_script [join [list \
    "source [list [file join $tests lib check.tcl]]" \
    "source [list [file join $tests lib db.tcl]]" \
    "read_db [list $result]" \
    "db::write_dump [list $result_dump]"] \n]\n
if {[catch {exec openroad -no_init -no_splash -exit $dump_script > [file join $dir dump.log] 2>@1} message]} {
  check::stop "reading the result failed: $message (see [file join $dir dump.log])"
}
set dump [db::read_dump $result_dump]
set groups [lsearch -all -inline -glob $dump "group sdp_*"]
set insts [lsearch -all -inline -glob $dump "inst *"]
set moved 0
check::equal [llength $insts] [llength [lsearch -all -glob $start_dump "inst *"]] "instances of the result against the start"
foreach line $insts want [lsearch -all -inline -glob $start_dump "inst *"] {
  if {[lrange $line 0 5] ne [lrange $want 0 5]} {
    incr moved
  }
}
check::note "[llength $groups] array groups, $moved cells placed otherwise than at the start"
check::that {$moved > 0} "the result places every cell as the start does"
if {$variant eq "kept"} {
  check::that {$kept > 0 && [llength $groups] > 0} "test case: $kept trials kept, [llength $groups] sdp groups in the result"
} else {
  check::that {$answered > 0 && $kept == 0 && [llength $groups] == 0} \
      "test case: $kept of $answered trials kept and [llength $groups] sdp groups, expected trials and none kept"
}
check::finish
