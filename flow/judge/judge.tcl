# tclsh flow/judge/judge.tcl RUN
# Judges $VU_BUILD/runs/RUN (build/vu3 unless set) in fresh processes and writes figures.json there,
# with read.txt holding every line that a figure was read from.
package require json
package require json::write

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
set run [lindex $argv 0]
set build [expr {[info exists env(VU_BUILD)] ? $env(VU_BUILD) : "build/vu3"}]
set dir $build/runs/$run
set results $dir/results/asap7/vu/base
set out $dir/judge
set modes {func hostclk}
set corners {slow SS fast FF}
set checks {placement routing drc timing equiv}
# JUDGE_LOADS names a block's own check of pin loads, run at each corner on
# sign-off's layout, parasitics and Liberty. Each of its figures that ends in
# _over counts pins over their limit, and one above zero ends the judge with
# status 3 once figures.json is written.
set load_script [expr {[info exists env(JUDGE_LOADS)] ? $env(JUDGE_LOADS) : ""}]
set loads {}
set missed {}
set failures {}
set figures [dict create]
set read_lines {}

proc fail {figure reason} {
  lappend ::failures "$figure: $reason"
}

proc record {figure value source line} {
  dict set ::figures $figure $value
  lappend ::read_lines "$figure = $value    <- $source: [string trim $line]"
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# inputs
foreach file {6_final.odb 6_final.gds 1_2_yosys.v} {
  if {![file exists $results/$file]} {
    puts stderr "judge: $results/$file is missing"
    exit 1
  }
}
# JUDGE_REDO names checks to run again in a judged run, whose other checks
# are read as they stand; a check that the machine killed is redone this
# way. The timing sessions and load checks are run again with timing, or
# alone with the name sessions, and are otherwise read as they stand
set redo [expr {[info exists env(JUDGE_REDO)] ? $env(JUDGE_REDO) : ""}]
foreach check $redo {
  if {$check ni $checks && $check ne "sessions"} {
    puts stderr "judge: JUDGE_REDO names $check, not one of $checks or sessions"
    exit 1
  }
}
set sessions_again [expr {$redo eq "" || "timing" in $redo || "sessions" in $redo}]
if {$redo eq ""} {
  file delete -force $out
} elseif {![file isdirectory $out]} {
  puts stderr "judge: JUDGE_REDO needs a judged run, and $out is missing"
  exit 1
}
file mkdir $out

# sign-off checks, side by side, each with its own folder and two cores,
# but for DRC: given more than two, sign-off splits the kit's maximal IHP
# deck into its rule groups and runs them side by side (four at once on a
# die over 1 mm2), where with two it runs that deck as one flat,
# single-threaded KLayout run, which took most of an lsu judge's time
foreach check $checks {
  if {$redo ne "" && $check ni $redo} continue
  file delete -force $out/$check $out/$check.status
  set cores [expr {$check eq "drc" ? 4 : 2}]
  set command "signoff run signoff/vu.toml -D build=$build -D run=$run --only $check --out $out/$check -j $cores"
  exec sh -c "$command >$out/$check.log 2>&1; echo \$? >$out/$check.status" &
}
proc wait_for {files} {
  while {1} {
    set missing 0
    foreach file $files { if {![file exists $file]} { incr missing } }
    if {!$missing} return
    after 10000
  }
}
wait_for [lmap check $checks { string cat $out/$check.status }]

foreach check $checks {
  set report $out/$check/report.json
  if {![file exists $report]} {
    fail "signoff $check" "no report.json, see $out/$check.log"
    continue
  }
  set verdict [json::json2dict [slurp $report]]
  dict for {name result} [dict get $verdict checks] {
    set status [dict get $result status]
    if {$status eq "not run"} continue
    record "signoff.$name" $status $report "checks.$name.status $status"
    foreach item [dict get $result items] {
      if {[dict get $item status] ni {pass n/a}} {
        dict lappend figures "failed.$name" [dict get $item name]
        lappend read_lines "failed.$name <- $report: [dict get $item name]: [dict get $item text]"
      }
    }
    dict for {key figure} [dict get $result figures] {
      set value $figure
      if {[llength $figure] % 2 == 0 && [dict exists $figure value]} { set value [dict get $figure value] }
      record "$name.$key" $value $report "checks.$name.figures.$key $figure"
    }
  }
}

if {![dict exists $figures placement.cell_area_um2]} {
  fail cell_area_um2 "the placement check gave no cell_area_um2"
} else {
  dict set figures cell_area_um2 [dict get $figures placement.cell_area_um2]
}

# timing: each mode at each corner in its own session, on sign-off's netlist and parasitics
set timing $out/timing
set sessions {}
foreach mode $modes {
  foreach {role corner} $corners {
    set script $timing/timing/$mode/$corner/sta.tcl
    set spef $timing/parasitics/$corner.spef
    if {![file exists $script] || ![file exists $spef]} {
      fail "$mode.$role" "sign-off left no $script or $spef"
      continue
    }
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} [slurp $script] line libs]} {
      fail "$mode.$role" "no Liberty list in $script"
      continue
    }
    lappend read_lines "$mode.$role libraries <- $script: $line"
    if {$load_script ne "" && $mode eq [lindex $modes 0]} {
      set load $out/load.$role
      lappend loads $mode $role $load
      if {$sessions_again || ![file exists $load.status] || [string trim [slurp $load.status]] ne "0"} {
        file delete -force $load.status
        exec env JUDGE_ODB=$timing/layout/final.odb JUDGE_SPEF=$spef JUDGE_LIBS=[string map {\" {}} $libs] JUDGE_OUT=$load.txt \
          sh -c "openroad -no_init -no_splash -threads 1 -exit $load_script >$load.log 2>&1; echo \$? >$load.status" &
      }
    }
    set name $out/sta.$mode.$role
    if {!$sessions_again && [file exists $name.status] && [string trim [slurp $name.status]] eq "0"} {
      lappend sessions $mode $role $name
      continue
    }
    file delete -force $name.status
    set env(JUDGE_ODB) $timing/layout/final.odb
    set env(JUDGE_SPEF) $spef
    set env(JUDGE_SDC) flow/vu/$mode.sdc
    set env(JUDGE_ROOT) $root
    set env(JUDGE_OUT) $name.txt
    set env(JUDGE_LIBS) [string map {\" {}} $libs]
    exec sh -c "openroad -no_init -no_splash -threads 2 -exit flow/judge/timing.tcl >$name.log 2>&1; echo \$? >$name.status" &
    lappend sessions $mode $role $name
  }
}
wait_for [lmap {mode role name} $sessions { string cat $name.status }]

foreach {mode role name} $sessions {
  if {[string trim [slurp $name.status]] ne "0" || ![file exists $name.txt]} {
    fail "$mode.$role" "the timing session failed, see $name.log"
    continue
  }
  foreach line [split [string trim [slurp $name.txt]] \n] {
    lassign $line key value
    if {![string is double -strict $value]} {
      fail "$mode.$role.$key" "unparsed line '$line' in $name.txt"
      continue
    }
    record "$mode.$role.$key" $value $name.txt $line
  }
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} [slurp $name.parasitics.rpt] line count]} {
    fail "$mode.$role.unannotated_drivers" "unparsed $name.parasitics.rpt"
  } else {
    record "$mode.$role.unannotated_drivers" $count $name.parasitics.rpt $line
  }
}

# pin loads
wait_for [lmap {mode role name} $loads { string cat $name.status }]
foreach {mode role name} $loads {
  if {[string trim [slurp $name.status]] ne "0" || ![file exists $name.txt]} {
    fail "$mode.$role.loads" "the load check failed, see $name.log"
    continue
  }
  set counts 0
  foreach line [split [string trim [slurp $name.txt]] \n] {
    lassign $line key value
    if {[llength $line] != 2 || ![string is double -strict $value]} {
      fail "$mode.$role.loads" "unparsed line '$line' in $name.txt"
      continue
    }
    record "$mode.$role.$key" $value $name.txt $line
    if {[string match *_over $key]} {
      incr counts
      if {$value > 0} { lappend missed "$mode.$role.$key $value, see $name.rpt" }
    }
  }
  if {!$counts} { fail "$mode.$role.loads" "no count over a limit in $name.txt" }
}

# overflow: the last congestion report of global routing
set grt_log $dir/logs/asap7/vu/base/5_1_grt.log
if {![file exists $grt_log]} {
  fail overflow "$grt_log is missing"
} else {
  set line ""
  set inside 0
  foreach text [split [slurp $grt_log] \n] {
    if {[string match "*Final congestion report:*" $text]} { set inside 1 }
    if {$inside && [string match "Total *" $text]} {
      set line $text
      set inside 0
    }
  }
  if {$line eq ""} {
    fail overflow "no congestion report in $grt_log"
  } elseif {![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} $line -> total]} {
    fail overflow "unparsed line '$line' in $grt_log"
  } else {
    record overflow $total $grt_log $line
  }
}

# digests of the run
foreach {figure file} [list start_sha256 $dir/stamps/import digests $dir/digests.sha256] {
  if {![file exists $file]} {
    fail $figure "$file is missing"
    continue
  }
  set text [string trim [slurp $file]]
  if {$figure eq "start_sha256"} {
    regexp -line {^(\S+)\s+3_3_place_gp\.odb$} $text line digest
    record start_sha256 $digest $file $line
  } else {
    foreach line [split $text \n] {
      lassign $line digest stage
      dict set figures digest.$stage $digest
    }
  }
}

# every figure that compare needs must be here
set needed {cell_area_um2 overflow signoff.placement signoff.routing signoff.drc signoff.equiv}
foreach mode $modes {
  foreach key {setup_tns_ps setup_wns_ps} { lappend needed $mode.slow.$key }
  foreach key {hold_tns_ps hold_wns_ps hold_violations slew_violations capacitance_violations} {
    lappend needed $mode.fast.$key $mode.slow.$key
  }
}
foreach figure $needed {
  if {![dict exists $figures $figure]} { fail $figure "not read" }
}

set entries {}
dict for {key value} $figures {
  if {[string is double -strict $value]} {
    lappend entries $key $value
  } elseif {[string match failed.* $key]} {
    lappend entries $key [json::write array {*}[lmap one $value { json::write string $one }]]
  } else {
    lappend entries $key [json::write string $value]
  }
}
lappend entries run [json::write string $run]
lappend entries unread [json::write array {*}[lmap one $failures { json::write string $one }]]
set channel [open $dir/figures.json w]
puts $channel [json::write object {*}$entries]
close $channel
set channel [open $dir/read.txt w]
puts $channel [join $read_lines \n]
close $channel

if {[llength $failures]} {
  puts stderr "judge: [llength $failures] figures could not be read:"
  foreach failure $failures { puts stderr "  $failure" }
  exit 1
}
if {[llength $missed]} {
  puts stderr "judge: pins over their load limit:"
  foreach miss $missed { puts stderr "  $miss" }
  exit 3
}
puts "judge: $dir/figures.json"
