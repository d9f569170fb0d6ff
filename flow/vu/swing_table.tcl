# tclsh flow/vu/swing_table.tcl OUT BASELINE CANDIDATE: the tables of
# swing.sh from its sessions
lassign $argv out baseline_run candidate_run

proc fail {message} {
  puts stderr "swing: $message"
  exit 1
}

set states {
  start                 3_3_place_gp         placement       ideal
  legal                 3_place              placement       ideal
  tree                  "tree, pre-repair"   placement       ideal
  tree_propagated       "tree, pre-repair"   placement       propagated
  tree_repaired         4_cts                placement       propagated
  groute                "groute, pre-repair" global_routing  propagated
  groute_repaired       5_1_grt              global_routing  propagated
  routed                6_final              "flow SPEF"     propagated
  signoff               "sign-off layout"    "sign-off SPEF" propagated
}
set steps {
  start           legal           other    "pre-tree repair and legalization"
  legal           tree            other    "tree and its legalization, ideal clocks"
  tree            tree_propagated clock    "clock arrival"
  tree_propagated tree_repaired   repair   "repair after the tree"
  tree_repaired   groute          wire     "placement estimate to global route"
  groute          groute_repaired repair   "repair after global route"
  groute_repaired routed          wire     "global route to detailed route"
  routed          signoff         wire     "flow extraction to sign-off extraction"
}
set parts {wire parasitics clock "clock arrival" repair "post-tree repair" other "other steps"}

proc read_state {file} {
  if {![file exists $file]} { fail "$file is missing" }
  set channel [open $file]
  set state [dict create endpoints {} starts {} latency {} register {}]
  foreach line [split [string trim [read $channel]] \n] {
    set words [split $line]
    switch -- [lindex $words 0] {
      tns_ps - wns_ps - violations - cells {
        if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} { fail "unparsed line '$line' in $file" }
        dict set state [lindex $words 0] [lindex $words 1]
      }
      endpoint {
        if {[llength $words] != 4 || ![string is double -strict [lindex $words 2]]} { fail "unparsed line '$line' in $file" }
        dict set state endpoints [lindex $words 1] [lindex $words 2]
        dict set state starts [lindex $words 1] [lindex $words 3]
      }
      latency {
        if {[llength $words] != 4 || ![string is double -strict [lindex $words 3]]} { fail "unparsed line '$line' in $file" }
        dict set state latency [lindex $words 2] [lindex $words 3]
      }
      register {
        if {[llength $words] != 4} { fail "unparsed line '$line' in $file" }
        dict set state register [lindex $words 1] [lrange $words 2 3]
      }
      default { fail "unparsed line '$line' in $file" }
    }
  }
  close $channel
  foreach key {tns_ps wns_ps violations cells} {
    if {![dict exists $state $key]} { fail "no $key in $file" }
  }
  return $state
}

foreach {state database parasitics clocks} $states {
  foreach name {baseline candidate} {
    set figures($name,$state) [read_state $out/$name.$state.txt]
    if {$clocks eq "propagated"} {
      set figures($name,${state}_ideal) [expr {[file exists $out/$name.${state}_ideal.txt] ? [read_state $out/$name.${state}_ideal.txt] : ""}]
    }
  }
}

# A scratch stage must start repair where the run's own stage did: the first
# row of repair_timing in the run's log gives WNS and endpoint TNS there.
foreach name {baseline candidate} run [list $baseline_run $candidate_run] {
  foreach {state log} {tree_propagated 4_1_cts groute 5_1_grt} {
    set path $run/logs/asap7/vu/base/$log.log
    if {![file exists $path]} { fail "$path is missing" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s+0\* \|([^|]*\|){6}\s*(-?[\d.]+) \|\s*(-?[\d.]+) \|\s*(-?[\d.]+) \|} $text line - wns start_tns tns]} {
      fail "no first repair_timing row in $path"
    }
    set ours [dict get $figures($name,$state) tns_ps]
    if {abs($ours - $tns) > 0.1} {
      fail "$name $state reads TNS $ours ps, and the flow's repair started from $tns ps ($path)"
    }
    lappend repair_starts [format "%-9s %-16s TNS %10.1f here, %10.1f in %s" $name $state $ours $tns $log.log]
  }
}

proc tns {name state} { dict get $::figures($name,$state) tns_ps }
proc delta {state} { expr {[tns candidate $state] - [tns baseline $state]} }

puts "scratch stages against the start of the run's own repair"
foreach line $repair_starts { puts $line }
puts ""
puts "func slow corner, TNS and WNS in ps, delta = candidate - baseline"
puts [format "%-16s %-19s %-15s %-11s %10s %10s %8s %8s %8s %7s %7s" state database parasitics clocks \
  "base TNS" "cand TNS" delta "base WNS" "cand WNS" "fails" cells]
foreach {state database parasitics clocks} $states {
  set base $figures(baseline,$state)
  set cand $figures(candidate,$state)
  puts [format "%-16s %-19s %-15s %-11s %10.1f %10.1f %8.1f %8.2f %8.2f %3d/%-3d %s" $state $database $parasitics $clocks \
    [dict get $base tns_ps] [dict get $cand tns_ps] [delta $state] [dict get $base wns_ps] [dict get $cand wns_ps] \
    [dict get $base violations] [dict get $cand violations] \
    [expr {[dict get $base cells] == [dict get $cand cells] ? [dict get $base cells] : "[dict get $base cells]/[dict get $cand cells]"}]]
}

# registers that the candidate moved at placement
set moved {}
dict for {inst place} [dict get $figures(candidate,start) register] {
  set other [dict get $figures(baseline,start) register]
  if {[dict exists $other $inst] && [dict get $other $inst] ne $place} { dict set moved $inst 1 }
}

# steps, with the register words that moved most
proc word {pin} { regsub {\[\d+\][^\[/]*/[^/]*$} $pin "" word; return $word }
puts ""
puts "steps, change of delta in ps"
set total 0.0
set sums {}
foreach {from to part label} $steps {
  set change [expr {[delta $to] - [delta $from]}]
  set total [expr {$total + $change}]
  dict set sums $part [expr {([dict exists $sums $part] ? [dict get $sums $part] : 0.0) + $change}]
  set words {}
  set near 0.0
  foreach name {baseline candidate} sign {-1 1} {
    foreach state [list $from $to] way {-1 1} {
      set starts [dict get $figures($name,$state) starts]
      dict for {pin slack} [dict get $figures($name,$state) endpoints] {
        set key [word $pin]
        set sum [expr {[dict exists $words $key] ? [dict get $words $key] : 0.0}]
        dict set words $key [expr {$sum + $sign * $way * $slack}]
        if {[dict exists $moved [file dirname $pin]] || [dict exists $moved [file dirname [dict get $starts $pin]]]} {
          set near [expr {$near + $sign * $way * $slack}]
        }
      }
    }
  }
  set ranked [lrange [lsort -real -decreasing -index 1 [lmap {key value} $words { list $key [expr {abs($value)}] $value }]] 0 2]
  puts [format "%-16s -> %-16s %-7s %8.1f  %s (%.1f on paths from or to moved registers)" $from $to $part $change $label $near]
  foreach entry $ranked {
    lassign $entry key size value
    if {$size >= 0.05} { puts [format "%40s %8.1f  %s" "" $value $key] }
  }
}

puts ""
puts "parts of the swing, ps"
foreach {part label} $parts {
  puts [format "%-18s %8.1f" $label [expr {[dict exists $sums $part] ? [dict get $sums $part] : 0.0}]]
}
puts [format "%-18s %8.1f  (delta %.1f at start, %.1f at sign-off)" total $total [delta start] [delta signoff]]

# clock arrival in the later states: propagated minus ideal
puts ""
puts "clock arrival in each state, delta propagated minus delta ideal, ps"
foreach {state database parasitics clocks} $states {
  if {$clocks ne "propagated" || $figures(baseline,${state}_ideal) eq "" || $figures(candidate,${state}_ideal) eq ""} continue
  set ideal [expr {[dict get $figures(candidate,${state}_ideal) tns_ps] - [dict get $figures(baseline,${state}_ideal) tns_ps]}]
  puts [format "%-16s ideal delta %8.1f  propagated delta %8.1f  clock part %8.1f" $state $ideal [delta $state] [expr {[delta $state] - $ideal}]]
}

puts ""
puts "registers moved at placement: [dict size $moved]"
foreach state {tree_propagated tree_repaired groute routed signoff} {
  set base [dict get $figures(baseline,$state) latency]
  set cand [dict get $figures(candidate,$state) latency]
  foreach group {moved others} { set shifts($group) {} }
  dict for {pin latency} $cand {
    if {![dict exists $base $pin]} continue
    set inst [file dirname $pin]
    set group [expr {[dict exists $moved $inst] ? "moved" : "others"}]
    lappend shifts($group) [expr {$latency - [dict get $base $pin]}]
  }
  set line [format "%-16s" $state]
  foreach group {moved others} {
    set values $shifts($group)
    if {![llength $values]} { append line [format "  %s: none" $group]; continue }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set largest [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
    append line [format "  %s %d pins: latency change mean %6.1f, largest %6.1f" $group [llength $values] $mean $largest]
  }
  puts $line
}
