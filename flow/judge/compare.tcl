# tclsh flow/judge/compare.tcl [-control CONTROL.json] BASELINE.json CANDIDATE.json [RERUN.json]
# Exit status 0 when every bar passes, 1 when one is missed, 2 when a figure
# cannot be read. RERUN is the unedited rerun of the baseline, which sets the
# noise; without it the noise is zero. CONTROL is the stock run from the
# start legalized once. With it each setup bar is judged against the better
# of the baseline's and the control's figure, and the gains of the
# legalization and of the arrays are printed apart.
package require json

set usage "usage: compare.tcl \[-control CONTROL.json\] BASELINE.json CANDIDATE.json \[RERUN.json\]"
set control_file ""
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-control"} {
    incr index
    if {$index >= [llength $argv] || $control_file ne ""} {
      puts stderr $usage
      exit 2
    }
    set control_file [lindex $argv $index]
  } else {
    lappend files $word
  }
}
if {[llength $files] < 2 || [llength $files] > 3} {
  puts stderr $usage
  exit 2
}

proc load {path} {
  if {![file exists $path]} {
    puts stderr "compare: $path is missing"
    exit 2
  }
  set channel [open $path]
  set failed [catch {json::json2dict [read $channel]} figures]
  close $channel
  if {$failed || ![dict exists $figures unread]} {
    puts stderr "compare: $path is not a figures file of the judge"
    exit 2
  }
  if {[llength [dict get $figures unread]]} {
    puts stderr "compare: $path has unread figures: [join [dict get $figures unread] {; }]"
    exit 2
  }
  dict set figures file $path
  return $figures
}

lassign $files baseline_file candidate_file rerun_file
set baseline [load $baseline_file]
set candidate [load $candidate_file]
set rerun [expr {$rerun_file eq "" ? $baseline : [load $rerun_file]}]
set control [expr {$control_file eq "" ? "" : [load $control_file]}]

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    puts stderr "compare: no figure $key in [dict get $figures file]"
    exit 2
  }
  return [dict get $figures $key]
}

# the control's setup figures are read before any bar, so that a control
# without them stops the compare
set setup_keys {}
foreach mode {func hostclk} {
  lappend setup_keys $mode.slow.setup_tns_ps $mode.slow.setup_wns_ps
}
if {$control ne ""} {
  foreach key [concat $setup_keys run] {
    figure $control $key
  }
}

set rows {}
set missed 0
proc shown {value} {
  if {[string is integer -strict $value] || ![string is double -strict $value]} { return $value }
  return [format %.1f $value]
}

proc bar {name base candidate limit passed} {
  lappend ::rows [list $name [shown $base] [shown $candidate] $limit [expr {$passed ? "pass" : "MISS"}]]
  if {!$passed} { incr ::missed }
}

# the reference of a setup bar: the baseline's figure, or the control's
# where it is better; the reference column names the run used
proc reference {key} {
  set base [figure $::baseline $key]
  if {$::control ne "" && [figure $::control $key] > $base} {
    return [list [figure $::control $key] control]
  }
  return [list $base baseline]
}

proc note {source} {
  return [expr {$source eq "control" ? " (control)" : ""}]
}

# setup at the slow corner
foreach mode {func hostclk} {
  set base [figure $baseline $mode.slow.setup_tns_ps]
  lassign [reference $mode.slow.setup_tns_ps] best source
  set new [figure $candidate $mode.slow.setup_tns_ps]
  if {$best < 0} {
    set limit [expr {2.0 / 3.0 * $best}]
    bar "setup TNS $mode, ps" $base $new [format ">= %.1f%s" $limit [note $source]] [expr {$new >= $limit}]
  } else {
    lappend rows [list "setup TNS $mode, ps" [shown $base] [shown $new] "$source not negative" n/a]
  }
  set base [figure $baseline $mode.slow.setup_wns_ps]
  lassign [reference $mode.slow.setup_wns_ps] best source
  set new [figure $candidate $mode.slow.setup_wns_ps]
  bar "setup WNS $mode, ps" $base $new ">= [shown $best][note $source]" [expr {$new >= $best}]
}

# placement, routing and equivalence
set status [figure $candidate signoff.placement]
bar "placement legal" [figure $baseline signoff.placement] $status pass [expr {$status eq "pass"}]

set new_rules {}
foreach check {routing drc} {
  set known [expr {[dict exists $baseline failed.$check] ? [dict get $baseline failed.$check] : {}}]
  set found [expr {[dict exists $candidate failed.$check] ? [dict get $candidate failed.$check] : {}}]
  foreach rule $found {
    if {$rule ni $known} { lappend new_rules $rule }
  }
}
bar "DRC rules the baseline lacks" - [llength $new_rules] 0 [expr {![llength $new_rules]}]

set status [figure $candidate signoff.equiv]
bar "equivalence proved" [figure $baseline signoff.equiv] $status pass [expr {$status eq "pass"}]

# counts that may not grow beyond the noise
set counted {overflow}
foreach mode {func hostclk} {
  foreach role {fast slow} {
    foreach key {hold_violations slew_violations capacitance_violations} {
      lappend counted $mode.$role.$key
    }
  }
}
foreach key $counted {
  set base [figure $baseline $key]
  set noise [expr {abs([figure $rerun $key] - $base)}]
  set new [figure $candidate $key]
  bar $key $base $new "<= [expr {$base + $noise}]" [expr {$new <= $base + $noise}]
}

# standard-cell area
set base [figure $baseline cell_area_um2]
set new [figure $candidate cell_area_um2]
set change [expr {100.0 * ($new - $base) / $base}]
bar "cell area, um2" $base $new [format "within 1%%, now %+.2f%%" $change] [expr {abs($change) <= 1.0}]

puts [format "%-40s %14s %14s %22s  %s" bar baseline candidate limit verdict]
foreach row $rows {
  lassign $row name base new limit verdict
  puts [format "%-40s %14s %14s %22s  %s" $name $base $new $limit $verdict]
}
if {[llength $new_rules]} { puts "new DRC items: [join $new_rules {, }]" }

# gains in ps, positive where the later run is better: the legalization's
# (control against baseline) and the arrays' (candidate against control)
if {$control ne ""} {
  puts ""
  puts [format "%-40s %14s %14s %14s" "gain, ps" legalization arrays total]
  foreach mode {func hostclk} {
    foreach {key name} {setup_tns_ps "setup TNS" setup_wns_ps "setup WNS"} {
      set base [figure $baseline $mode.slow.$key]
      set legal [figure $control $mode.slow.$key]
      set new [figure $candidate $mode.slow.$key]
      puts [format "%-40s %14.1f %14.1f %14.1f" "$name $mode" \
          [expr {$legal - $base}] [expr {$new - $legal}] [expr {$new - $base}]]
    }
  }
}
puts "baseline [dict get $baseline run], candidate [dict get $candidate run], noise from [dict get $rerun run][expr {$control eq "" ? "" : ", control [dict get $control run]"}]"
puts [expr {$missed ? "$missed bars missed" : "every bar passed"}]
exit [expr {$missed ? 1 : 0}]
