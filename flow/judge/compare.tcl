# tclsh flow/judge/compare.tcl BASELINE.json CANDIDATE.json [RERUN.json]
# Exit status 0 when every bar passes, 1 when one is missed, 2 when a figure
# cannot be read. RERUN is the unedited rerun of the baseline, which sets the
# noise; without it the noise is zero.
package require json

if {[llength $argv] < 2} {
  puts stderr "usage: compare.tcl BASELINE.json CANDIDATE.json \[RERUN.json\]"
  exit 2
}

proc load {path} {
  if {![file exists $path]} {
    puts stderr "compare: $path is missing"
    exit 2
  }
  set channel [open $path]
  set figures [json::json2dict [read $channel]]
  close $channel
  if {[llength [dict get $figures unread]]} {
    puts stderr "compare: $path has unread figures: [join [dict get $figures unread] {; }]"
    exit 2
  }
  return $figures
}

lassign $argv baseline_file candidate_file rerun_file
set baseline [load $baseline_file]
set candidate [load $candidate_file]
set rerun [expr {$rerun_file eq "" ? $baseline : [load $rerun_file]}]

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    puts stderr "compare: no figure $key"
    exit 2
  }
  return [dict get $figures $key]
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

# setup at the slow corner
foreach mode {func hostclk} {
  set base [figure $baseline $mode.slow.setup_tns_ps]
  set new [figure $candidate $mode.slow.setup_tns_ps]
  if {$base < 0} {
    set limit [expr {2.0 / 3.0 * $base}]
    bar "setup TNS $mode, ps" $base $new [format ">= %.1f" $limit] [expr {$new >= $limit}]
  } else {
    lappend rows [list "setup TNS $mode, ps" [shown $base] [shown $new] "baseline not negative" n/a]
  }
  set base [figure $baseline $mode.slow.setup_wns_ps]
  set new [figure $candidate $mode.slow.setup_wns_ps]
  bar "setup WNS $mode, ps" $base $new ">= [shown $base]" [expr {$new >= $base}]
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
puts "baseline [dict get $baseline run], candidate [dict get $candidate run], noise from [dict get $rerun run]"
puts [expr {$missed ? "$missed bars missed" : "every bar passed"}]
exit [expr {$missed ? 1 : 0}]
