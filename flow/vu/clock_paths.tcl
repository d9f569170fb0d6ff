# CLOCK_RUN names a judged run folder and CLOCK_OUT the folder for the
# table: for every failing func slow-corner endpoint, the worst path's launch
# and capture clock arrivals, the clock reconvergence pessimism removal, the
# clock skew that the path sees (capture arrival less launch arrival plus the
# removal) and the deepest clock pin that both clock paths share. The summary
# groups the endpoints by that shared pin's depth in the tree, and gives the
# sum over endpoints of the lesser of the negative slack and the skew loss:
# the most that equal clock arrivals could give back. The depth of the shared
# pin counts the cells from the clock port to it. With CLOCK_DERATE=0 the
# session drops the global timing derates of the constraints after reading
# them (the SRAM cells' own stay), to show how much of the TNS they make; its
# TNS is then not the judge's.
set self [file normalize [info script]]
set root [file dirname [file dirname [file dirname $self]]]

set tag clock_paths
source $root/flow/vu/judged.tcl
judged_run CLOCK_RUN CLOCK_OUT $root

# one path report in full_clock_expanded form: the launch clock pins, the
# capture clock pins with their times, the pessimism removal and the slack.
# A line that fits no pattern stops the run.
proc parse_clock_path {text where} {
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { fail "no startpoint in $where" }
  if {![regexp -line {^Endpoint: (\S+)} $text -> end]} { fail "no endpoint in $where" }
  set section header
  set launch {}
  set capture {}
  set launch_at ""
  set capture_at ""
  set crpr 0.0
  set period ""
  set slack ""
  foreach line [split $text \n] {
    switch $section {
      header {
        if {[string match "-----*" $line]} { set section launch }
        continue
      }
      launch - capture {
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$} $line -> edge_time]} {
          if {$section eq "capture"} { set period $edge_time }
          continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock source latency$} $line]} continue
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+input external delay$} $line]} continue
        if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line]} {
          set section capture
          continue
        }
        if {$line eq ""} continue
        if {$section eq "capture"} {
          if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock uncertainty$} $line]} continue
          if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism$} $line -> crpr]} continue
          if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library setup time$} $line]} continue
          if {[regexp {^\s*(-?\d+\.\d+)\s+data required time$} $line]} {
            set section tail
            continue
          }
        }
        if {![regexp {^\s+(?:-?\d+\.\d+\s+)*(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$} $line -> time edge pin cell]} {
          fail "unparsed line '$line' in $where"
        }
        if {$section eq "launch"} {
          if {$launch_at ne ""} continue
          lappend launch $pin
          if {[file dirname $pin] eq $start || $pin eq $start} { set launch_at $time }
        } else {
          if {$capture_at ne ""} continue
          lappend capture $pin
          if {[file dirname $pin] eq $end || $pin eq $end} { set capture_at [expr {$time - $period}] }
        }
      }
      tail {
        if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$} $line -> slack]} { set section done }
      }
    }
  }
  if {$slack eq ""} { fail "no slack in $where" }
  if {$capture_at eq ""} { fail "no capture clock pin of $end in $where" }
  # a port or an unclocked start has no launch clock path
  # the shared part is the common start of both pin lists; its depth is the
  # number of cells in it, the port not counted
  set shared ""
  set depth -1
  if {$launch_at ne ""} {
    set cells {}
    foreach a $launch b $capture {
      if {$a ne $b || $a eq ""} break
      set shared $a
      if {[string first / $a] >= 0} { dict set cells [file dirname $a] 1 }
    }
    set depth [dict size $cells]
  }
  return [dict create start $start end $end launch_at $launch_at capture_at $capture_at \
    crpr $crpr slack $slack shared $shared depth $depth capture_pins [llength $capture]]
}

# the session as the judge times func at the slow corner
file mkdir $out
judged_session $root $spef
set derate [expr {[info exists ::env(CLOCK_DERATE)] ? $::env(CLOCK_DERATE) : 1}]
if {$derate ni {0 1}} { fail "CLOCK_DERATE must be 0 or 1, not '$derate'" }
if {!$derate} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

set text [slurp $judged]
if {![regexp -line {^setup_tns_ps (\S+)$} $text -> judged_tns] || ![string is double -strict $judged_tns]} {
  fail "no setup_tns_ps in $judged"
}
set tns [sta::total_negative_slack -max]
if {$derate && abs($tns - $judged_tns) > 0.05} { fail "TNS here is $tns ps against $judged_tns ps from the judge" }

set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $end slack] < 0} { lappend ends [get_full_name [get_property $end endpoint]] }
}
if {![llength $ends]} { fail "no failing endpoint in func at the slow corner" }

set table [open $out/clock_paths.tsv.new w]
puts $table "endpoint\tstartpoint\tslack_ps\tlaunch_ps\tcapture_ps\tcrpr_ps\tskew_ps\tshared_depth\tshared_pin"
set sum_slack 0.0
set sum_bound 0.0
set groups {}
foreach pin $ends {
  set file $out/report.tmp
  report_checks -path_delay max -format full_clock_expanded -digits 4 -to [get_pins $pin] > $file
  set path [parse_clock_path [slurp $file] "the path to $pin"]
  file delete $file
  dict with path {
    if {$end ne [file dirname $pin] && $end ne $pin} { fail "the report of $pin ends at $end" }
    if {$launch_at eq ""} {
      set skew 0.0
      set key "no launch clock"
    } else {
      set skew [expr {$capture_at - $launch_at + $crpr}]
      set key "depth $depth"
    }
    puts $table [join [list $pin $start [format %.2f $slack] [format %.2f $launch_at] [format %.2f $capture_at] [format %.2f $crpr] [format %.2f $skew] $depth $shared] \t]
    set sum_slack [expr {$sum_slack + $slack}]
    set gain [expr {$skew < 0 ? min(-$slack, -$skew) : 0.0}]
    set sum_bound [expr {$sum_bound + $gain}]
    dict update groups $key group {
      if {![info exists group]} { set group {0 0.0 0.0 0.0} }
      lassign $group count group_tns group_skew group_gain
      set group [list [incr count] [expr {$group_tns + $slack}] [expr {$group_skew + $skew}] [expr {$group_gain + $gain}]]
    }
  }
}
close $table
file rename -force $out/clock_paths.tsv.new $out/clock_paths.tsv

set summary [open $out/clock_paths.txt.new w]
puts $summary "run $run"
puts $summary [format "func slow corner%s: TNS %.1f ps, %d failing endpoints" \
  [expr {$derate ? "" : " without derates"}] $tns [llength $ends]]
puts $summary "shared clock pin      endpoints   TNS, ps   mean skew, ps   skew bound, ps"
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $key] count group_tns group_skew group_gain
  puts $summary [format "%-20s %10d %9.1f %15.1f %16.1f" $key $count $group_tns [expr {$group_skew / $count}] $group_gain]
}
puts $summary [format "skew bound, sum of min(-slack, skew loss): %.1f ps, %.1f%% of the TNS" $sum_bound [expr {100.0 * $sum_bound / -$tns}]]
close $summary
file rename -force $out/clock_paths.txt.new $out/clock_paths.txt
puts [slurp $out/clock_paths.txt]
if {abs($sum_slack - $tns) > 0.05 * [llength $ends]} { fail "the endpoints' slacks sum to $sum_slack ps against a TNS of $tns ps" }
