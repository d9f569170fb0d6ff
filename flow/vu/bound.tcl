# BOUND_RUN names a judged run folder and BOUND_OUT the folder for the
# reports; the bare session runs this file again with BOUND_STEP=bare
set self [file normalize [info script]]
set root [file dirname [file dirname [file dirname $self]]]
set step [expr {[info exists ::env(BOUND_STEP)] ? $::env(BOUND_STEP) : "routed"}]

set tag bound
source $root/flow/vu/judged.tcl
judged_run BOUND_RUN BOUND_OUT $root

proc figure {text key path} {
  if {![regexp -line "^$key (\\S+)\$" $text line value] || ![string is double -strict $value]} {
    fail "no $key in $path"
  }
  return $value
}

# the data part of one path report: launch clock pin to endpoint, with the
# transition, the time from the launch pin and the increment at every pin;
# a line that fits no pattern stops the run. An increment of 1000 ps or
# more fills its column, so such a line starts without a space.
proc parse_path {text where} {
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { fail "no startpoint in $where" }
  if {![regexp -line {^Endpoint: (\S+)} $text -> end]} { fail "no endpoint in $where" }
  set inside 0
  set pins {}
  set data 0
  foreach line [split $text \n] {
    if {!$inside} {
      if {[string match "-----*" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line -> arrival]} {
      if {![llength $pins]} { fail "no launch pin of $start in $where" }
      return [dict create start $start end $end pins $pins launch $launch]
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$} $line]} continue
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock source latency$} $line]} continue
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+input external delay$} $line]} continue
    if {![regexp {^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$} $line -> incr time edge pin cell]} {
      fail "unparsed line '$line' in $where"
    }
    if {!$data && ($pin eq $start || [file dirname $pin] eq $start)} {
      set data 1
      set launch $time
    }
    if {$data} {
      lappend pins [list $pin [expr {$edge eq "^" ? "rise" : "fall"}] [expr {$time - $launch}] [expr {$incr eq "" ? 0.0 : $incr}]]
    }
  }
  fail "no data arrival time in $where"
}

# a pin of a cell, else a port of the block
proc terminal {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} { set found [get_ports -quiet $name] }
  if {![llength $found]} { fail "no pin or port $name" }
  return $found
}

# net delay of a path: the increments at input pins and output ports after
# the launch pin
proc net_delay {pins} {
  set sum 0.0
  foreach entry [lrange $pins 1 end] {
    lassign $entry pin edge time incr
    set found [get_pins -quiet $pin]
    set sink [expr {[llength $found] ? [get_property $found direction] eq "input" : [get_property [terminal $pin] direction] eq "output"}]
    if {$sink} { set sum [expr {$sum + $incr}] }
  }
  return $sum
}

proc report_path {args} {
  set file $::out/report.tmp
  report_checks -path_delay max -format full_clock_expanded -fields {input_pin} -digits 4 {*}$args > $file
  set text [slurp $file]
  file delete $file
  return $text
}

# session as the judge times func at the slow corner
file mkdir $out
judged_session $root [expr {$step eq "bare" ? "$out/clock_nets.spef" : $spef}]

report_parasitic_annotation > $out/$step.annotation.rpt
if {![regexp -line {^Found (\d+) unannotated drivers\.$} [slurp $out/$step.annotation.rpt] -> unannotated]} {
  fail "unparsed $out/$step.annotation.rpt"
}

# bare data nets: the same paths, pin by pin and edge by edge
if {$step eq "bare"} {
  set channel [open $out/paths.routed]
  set results [open $out/paths.bare.new w]
  puts $results "unannotated $unannotated"
  while {[gets $channel line] >= 0} {
    lassign $line index pins
    lassign [lindex $pins 0] from from_edge
    lassign [lindex $pins end] to to_edge
    set options [list -${from_edge}_from [terminal $from] -${to_edge}_to [terminal $to]]
    foreach pin [lrange $pins 1 end-1] {
      lassign $pin name edge
      lappend options -${edge}_through [terminal $name]
    }
    set text [report_path {*}$options]
    set path [parse_path $text "the bare path of endpoint $index"]
    if {[lmap entry [dict get $path pins] { lrange $entry 0 1 }] ne [lmap entry $pins { lrange $entry 0 1 }]} {
      fail "the bare path of endpoint $index does not follow the routed path"
    }
    if {[net_delay [dict get $path pins]] != 0} {
      fail "a data net of the bare path of endpoint $index kept its parasitics"
    }
    set ends [sta::find_timing_paths -path_delay max -to [terminal $to] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { fail "no bare timing of endpoint $to" }
    puts $results [list $index [lindex [dict get $path pins] end 2] [get_property [lindex $ends 0] slack] [dict get $path launch]]
    if {$index < 3} {
      report_checks -path_delay max -format full_clock_expanded -fields {input_pin capacitance slew} -digits 4 \
        {*}$options > $out/endpoint$index.bare.rpt
    }
  }
  close $channel
  close $results
  file rename -force $out/paths.bare.new $out/paths.bare
  exit 0
}

# routed: the judge's figures first
set text [slurp $judged]
set tns [sta::total_negative_slack -max]
set violations [sta::endpoint_violation_count max]
if {abs($tns - [figure $text setup_tns_ps $judged]) > 0.05} {
  fail "TNS here is $tns ps against [figure $text setup_tns_ps $judged] ps from the judge"
}
if {$violations != [figure $text setup_violations $judged]} {
  fail "$violations failing endpoints here against [figure $text setup_violations $judged] from the judge"
}

# path ends die with the next search, so their figures are read at once
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set value [get_property $end slack]
  if {$value < 0} { lappend ends [list [get_full_name [get_property $end endpoint]] $value] }
}
if {![llength $ends]} { fail "no failing endpoint in func at the slow corner" }
if {[llength $ends] != $violations} { fail "[llength $ends] failing paths against $violations failing endpoints" }

set channel [open $out/paths.routed w]
set index 0
foreach end $ends {
  lassign $end pin value
  set text [report_path -to [terminal $pin]]
  set path [parse_path $text "the routed path of $pin"]
  if {[lindex [dict get $path pins] end 0] ne $pin} { fail "the routed report of $pin ends at [lindex [dict get $path pins] end 0]" }
  set slack($index) $value
  set delay($index) [lindex [dict get $path pins] end 2]
  set endpoint($index) $pin
  set startpoint($index) [dict get $path start]
  set stages($index) [expr {[llength [dict get $path pins]] / 2}]
  set launch($index) [dict get $path launch]
  set rc($index) [net_delay [dict get $path pins]]
  puts $channel [list $index [dict get $path pins]]
  if {$index < 3} {
    report_checks -path_delay max -format full_clock_expanded -fields {input_pin capacitance slew} -digits 4 \
      -to [terminal $pin] > $out/endpoint$index.routed.rpt
  }
  incr index
}
close $channel

# Clock nets keep their routed parasitics in the bare session, and so does
# the fanin of every cell that drives one, because a clock mux takes its
# output slew from its select inputs as well.
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set roots {}
set clock_nets {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![sta::is_clock $pin]} continue
    dict set clock_nets [string map {\\ {}} [get_full_name $net]] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![dict exists $registers [get_full_name $inst]]} {
        lappend roots {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
      }
    }
    break
  }
}
foreach net [get_nets -quiet -of_objects [get_fanin -flat -to $roots]] {
  if {$net eq "NULL"} continue
  dict set clock_nets [string map {\\ {}} [get_full_name $net]] 1
}
if {![dict size $clock_nets]} { fail "no clock net found" }

set input [open $spef]
set output [open $out/clock_nets.spef w]
set names {}
set kept 0
set keep 1
set section header
while {[gets $input line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {}
  if {$section eq "NAME_MAP" && [regexp {^\*(\d+) (\S+)$} $line -> key name]} {
    dict set names *$key [string map {\\ {}} $name]
  }
  if {[regexp {^\*D_NET (\S+) } $line -> net]} {
    if {[dict exists $names $net]} { set net [dict get $names $net] }
    set keep [dict exists $clock_nets [string map {\\ {}} $net]]
    incr kept $keep
  }
  if {$keep} { puts $output $line }
  if {[string match "\*END*" $line]} { set keep 1 }
}
close $input
close $output
if {$kept == 0} { fail "no clock net of $spef was kept" }

file delete -force $out/paths.bare
set status [catch {
  exec env BOUND_STEP=bare openroad -no_init -no_splash -threads [expr {[info exists ::env(BOUND_THREADS)] ? $::env(BOUND_THREADS) : 2}] \
    -exit $self > $out/bare.log 2>@1
} message]
if {$status || ![file exists $out/paths.bare]} { fail "the bare session failed, see $out/bare.log" }

set channel [open $out/paths.bare]
gets $channel line
if {![regexp {^unannotated (\d+)$} $line -> bare_unannotated]} { fail "unparsed line '$line' in $out/paths.bare" }
set bare_count 0
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]] || ![string is integer -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]
      || ![string is double -strict [lindex $line 2]]} {
    fail "unparsed line '$line' in $out/paths.bare"
  }
  lassign $line index bare_delay bare_slack bare_launch
  if {abs($bare_launch - $launch($index)) > 0.01} {
    fail "the launch clock of endpoint $index arrives at $bare_launch ps bare and $launch($index) ps routed"
  }
  set wire($index) [expr {$delay($index) - $bare_delay}]
  set gain($index) [expr {$bare_slack - $slack($index)}]
  incr bare_count
}
close $channel
if {$bare_count != [llength $ends]} { fail "$bare_count bare paths against [llength $ends] endpoints" }
if {$bare_unannotated <= $unannotated} { fail "the bare session left no data net without parasitics" }

# table, largest terms first
set rows {}
set bound 0.0
set endpoint_bound 0.0
set wire_sum 0.0
set rc_sum 0.0
foreach index [lsort -integer [array names slack]] {
  set term [expr {min(-$slack($index), max(0.0, $wire($index)))}]
  set endpoint_term [expr {min(-$slack($index), max(0.0, $gain($index)))}]
  set bound [expr {$bound + $term}]
  set endpoint_bound [expr {$endpoint_bound + $endpoint_term}]
  set wire_sum [expr {$wire_sum + $wire($index)}]
  set rc_sum [expr {$rc_sum + $rc($index)}]
  lappend rows [list $term $slack($index) $delay($index) $wire($index) $rc($index) $gain($index) $stages($index) $endpoint($index) $startpoint($index)]
}
set third [expr {-$tns / 3}]
set table [open $out/bound.txt w]
foreach channel [list stdout $table] {
  puts $channel "run $run"
  puts $channel [format "func slow corner: TNS %.1f ps, %d failing endpoints, a third of the TNS %.1f ps" $tns [llength $ends] $third]
  puts $channel [format "parasitics: %d unannotated drivers routed, %d bare, %d clock nets kept" $unannotated $bare_unannotated $kept]
  puts $channel [format "%8s %9s %9s %9s %9s %9s %6s  %s" term slack "data path" wire "net RC" "bare gain" stages "endpoint (startpoint)"]
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row term slack_value path_delay wire_delay rc_delay gain_value stage_count end start
    puts $channel [format "%8.2f %9.2f %9.2f %9.2f %9.2f %9.2f %6d  %s (%s)" $term $slack_value $path_delay $wire_delay $rc_delay \
      $gain_value $stage_count $end $start]
  }
  puts $channel [format "wire-dependent delay on the worst paths: %.1f ps in all, %.1f ps of it net RC delay" $wire_sum $rc_sum]
  puts $channel [format "bound, sum of min(-slack, wire-dependent delay): %.1f ps, %.1f%% of the TNS" $bound [expr {100 * $bound / -$tns}]]
  puts $channel [format "endpoint bound, sum of min(-slack, bare-net slack gain): %.1f ps" $endpoint_bound]
  puts $channel [format "a third of the TNS: %.1f ps; the bound is %s it" $third [expr {$bound >= $third ? "at or above" : "below"}]]
}
close $table
