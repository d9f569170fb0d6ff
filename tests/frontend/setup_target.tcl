source [file join [file dirname [info script]] prologue.tcl]

# setup judged against a target slack of a fraction of the period, on a case
# whose clock is relaxed until its start meets timing at zero. Every trial's
# figures and verdict are worked out again here from the plan, on the same
# placements, with the timer's own path ends.
set case [check::env SDP_CASE]
set fraction [check::env SDP_TARGET_FRACTION]
set period [check::env SDP_PERIOD]
set label [expr {$fraction eq "config" ? "config" : [string map {. _} $fraction]}]
check::begin setup_target_${label}_$case
set dir [check::workdir setup_target_${label}_$case]
cases::load $case
if {[cases::kit $case] ne "asap7"} {
  check::stop "test case: $case is not an ASAP7 case, whose periods are in ps"
}

# the case's constraints with a longer period, delays kept
set text [check::read_text [cases::sdc $case]]
if {[regsub -all -- {-period \S+} $text "-period $period" relaxed] != 1} {
  check::stop "constraints of $case do not hold exactly one -period"
}
set sdc [file join $dir relaxed.sdc]
check::write_text $sdc $relaxed

set start [db::dump]
db::load_frontend

# out-of-range settings stop the run before any edit
if {$fraction eq "config"} {
  foreach value {0.6 -0.1 0.51 x} {
    set config [cases::write_config [file join $dir bad.cfg] asap7 [list func $sdc] \
        [list setup_target_fraction $value] [cases::macros $case]]
    set line [expr {[lsearch -exact [split [check::read_text $config] \n] "param setup_target_fraction $value"] + 1}]
    set out [file join $dir out_$value]
    lassign [db::try [list sdp::run -config $config -out $out]] outcome message
    if {$outcome ne "error" || ![string match SDP-006* $message]} {
      check::fail "setup_target_fraction $value: expected SDP-006, got $outcome '$message'"
      continue
    }
    check::that {[string first bad.cfg $message] >= 0} "setup_target_fraction $value: message '$message' does not name the file"
    check::that {$line > 0 && [check::mentions $message $line]} \
        "setup_target_fraction $value: message '$message' does not give line $line"
    db::same [db::dump] $start "database after setup_target_fraction $value"
    check_error_outputs $out SDP-006
  }
  foreach value {0 0.5} {
    set config [cases::write_config [file join $dir good.cfg] asap7 [list func $sdc] \
        [list setup_target_fraction $value] [cases::macros $case]]
    lassign [db::try [list sdp::read_config $config]] outcome parsed
    if {[check::that {$outcome eq "ok"} "setup_target_fraction $value refused: $parsed"]} {
      check::equal [dict get $parsed params setup_target_fraction] $value "setup_target_fraction read from the configuration"
    }
  }
  check::finish
}

# every datapath short of half the period is tried, and trials are timed
# without the scratch repair so that the states rebuilt below are those that
# were judged
set params {candidate_fraction 0.5 confirm none scratch_repair 0}
if {$fraction > 0} {
  dict set params setup_target_fraction $fraction
}
set config [cases::write_config [file join $dir sdp.cfg] asap7 [list func $sdc] $params [cases::macros $case]]
set places {}
foreach inst [[db::block] getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set records [plan::read [file join $out plan.txt]]
set arrays [plan::arrays $records]
set report [split [check::read_text [check::need_file [file join $out report.txt] report.txt]] \n]
set kept_groups [lsort [lmap group [[db::block] getGroups] {
  expr {[string match sdp_* [$group getName]] ? [string range [$group getName] 4 end] : [continue]}
}]]

# trial lines of the report, in run order
set first [lsearch -exact $report "trials (slack and tns in ps)"]
set last [lsearch -glob $report "final timing against the start*"]
if {$first < 0 || $last < $first} {
  check::stop "report.txt has no trial section"
}
set section [lrange $report [expr {$first + 1}] [expr {$last - 1}]]
set heading "setup judged against a target slack of $fraction of the period"
set headings [lsearch -all -glob $section "setup judged against*"]
if {$fraction > 0} {
  check::that {[llength $headings] == 1 && [string match "$heading*" [lindex $section [lindex $headings 0]]]} \
      "report.txt does not give the line '$heading' once"
} else {
  check::that {[llength $headings] == 0} "report.txt gives a target line at setup_target_fraction 0"
  check::that {[lsearch -glob $section "  target *"] < 0} "report.txt gives target figures at setup_target_fraction 0"
}
set trials {}
set dropped {}
set entry ""
foreach line $section {
  if {[regexp {^trial (\S+) arrays (\S+): (.*)$} $line -> trial names rest]} {
    set entry ""
    if {[string match "dropped at the final timing*" $rest]} {
      lappend dropped $trial
      continue
    }
    if {![check::that {[regexp {^(kept|undone, (\S+) (\S+)), .* (\d+) endpoints with negative hold$} $rest -> - rule figure held]} \
            "trial line not read: '$line'"]} continue
    set entry $trial
    set verdict [expr {$rule eq "" ? "keep" : [list undo $rule $figure]}]
    dict set trials $trial [dict create arrays [split $names ,] verdict $verdict held $held]
  } elseif {$entry ne "" && [regexp {^  func_slow\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> setup setup_after tns tns_after]} {
    dict set trials $entry table [list $setup $setup_after $tns $tns_after]
  } elseif {$entry ne "" && [regexp {^  target (\S+)\s+tns\s+(\S+) -> (\S+)\s+wns\s+(\S+) -> (\S+)$} $line -> mode tns tns_after wns wns_after]} {
    check::equal $mode func "mode of a target line of trial $entry"
    dict set trials $entry target [list $tns $tns_after $wns $wns_after]
  } elseif {[string match "trial *" $line]} {
    check::fail "trial line not read: '$line'"
  }
}
if {[dict size $trials] == 0} {
  check::stop "test case: no trial answered"
}
check::equal [lsort [dict keys $trials]] [lsort [lmap record [records::of $records trial] {lindex $record 0}]] \
    "trials of report.txt against plan.txt"

# places of a set of trials, in run order: array cells first, then displaced
# cells that are in no array, the later place of a cell displaced twice
proc trial_places {trials} {
  set result {}
  foreach trial $trials {
    foreach array [dict get $::trials $trial arrays] {
      foreach cell [dict get $::arrays $array cells] {
        dict set result [lindex $cell 0] [lrange $cell 1 3]
      }
    }
  }
  set in_array [dict keys $result]
  foreach record [records::of $::records displace] {
    lassign $record trial name x y orient
    if {$trial in $trials && $name ni $in_array} {
      dict set result $name [list $x $y $orient]
    }
  }
  return $result
}

# slow-corner figures with MOVES applied to the start, on a full placement
# estimate: worst slack, TNS against zero, and TNS and WNS against the target
set db_orients {N R0 FN MY FS MX S R180}
proc state_figures {moves} {
  set block [db::block]
  dict for {name place} $::places {
    set inst [$block findInst $name]
    lassign $place location orient
    if {[dict exists $moves $name]} {
      lassign [dict get $moves $name] x y plan_orient
      set location [list $x $y]
      set orient [dict get $::db_orients $plan_orient]
    }
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    $inst setLocation {*}$location
  }
  estimate_parasitics -placement

  set slacks {}
  foreach end [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "core_clock"} {
      check::stop "test case: an endpoint is not captured by core_clock"
    }
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set goal [expr {$::fraction * $::period}]
  set worst inf
  set tns 0.0
  set target_tns 0.0
  set target_wns 0.0
  set short 0
  set negative 0
  foreach slack [dict values $slacks] {
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr negative
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $goal} {
      incr short
      set target_tns [expr {$target_tns + $slack - $goal}]
      set target_wns [expr {min($target_wns, $slack - $goal)}]
    }
  }

  # the report sums slacks rounded to 0.001 ps
  set summed [expr {$::fraction > 0 ? $short : $negative}]
  set judged [expr {$::fraction > 0 ? [list $target_tns $target_wns] : [list $tns [expr {min(0.0, $worst)}]]}]
  return [dict create worst $worst tns $tns target [list $target_tns $target_wns] judged $judged \
      short $short endpoints [dict size $slacks] tolerance [expr {0.0005 * $summed + 0.0015}] \
      zero_tolerance [expr {0.0005 * $negative + 0.0015}]]
}

proc near {got want tolerance} {
  return [expr {[check::is_number $got] && abs($got - $want) <= $tolerance}]
}

# the start meets timing at zero, and some endpoints lie below the target
set begin [state_figures {}]
check::note "start: worst slack [format %.3f [dict get $begin worst]] ps,\
    [dict get $begin short] of [dict get $begin endpoints] endpoints below a target of\
    [format %.1f [expr {$fraction * $period}]] ps, target TNS [format %.3f [lindex [dict get $begin target] 0]] ps"
check::that {[dict get $begin worst] > 0} "test case: the start does not meet timing at zero with a period of $period ps"
if {$fraction > 0} {
  check::that {[dict get $begin short] > 0} "test case: no endpoint lies below the target"
}

# each trial against the state of the trials kept before it, by the
# specification's setup rules: TNS better than before where it is negative,
# WNS no worse than at the start
set current $begin
set kept {}
set seen {}
foreach trial [dict keys $trials] {
  set entry [dict get $trials $trial]
  set after [state_figures [trial_places [concat $kept [list $trial]]]]

  if {[check::that {[dict exists $entry table]} "trial $trial gives no func_slow figures"]} {
    lassign [dict get $entry table] setup setup_after tns tns_after
    foreach {name got want limit} [list "worst slack before" $setup [dict get $current worst] 0.0015 \
        "worst slack after" $setup_after [dict get $after worst] 0.0015 \
        "TNS before" $tns [dict get $current tns] [dict get $current zero_tolerance] \
        "TNS after" $tns_after [dict get $after tns] [dict get $after zero_tolerance]] {
      check::that {[near $got $want $limit]} "func_slow $name trial $trial: report $got, timer [format %.4f $want]"
    }
  }
  if {$fraction > 0 && [check::that {[dict exists $entry target]} "trial $trial gives no target line"]} {
    lassign [dict get $entry target] tns tns_after wns wns_after
    lassign [dict get $current target] want_tns want_wns
    lassign [dict get $after target] want_tns_after want_wns_after
    foreach {name got want limit} [list "TNS before" $tns $want_tns [dict get $current tolerance] \
        "TNS after" $tns_after $want_tns_after [dict get $after tolerance] \
        "WNS before" $wns $want_wns 0.0015 "WNS after" $wns_after $want_wns_after 0.0015] {
      check::that {[near $got $want $limit]} "target $name trial $trial: report $got, timer [format %.4f $want]"
    }
  }

  # a change smaller than the rounding of the report may read either way
  lassign [dict get $current judged] tns_before
  lassign [dict get $begin judged] - wns_start
  lassign [dict get $after judged] tns_after wns_after
  set gain [expr {$tns_after - $tns_before}]
  set fall [expr {$wns_after - $wns_start}]
  set room [expr {[dict get $current tolerance] + [dict get $after tolerance]}]
  set outcomes {}
  if {$tns_before < 0 && $gain < $room} {
    lappend outcomes [list undo tns $gain]
  }
  if {!($tns_before < 0 && $gain <= 0)} {
    if {$fall < 0} {
      lappend outcomes [list undo wns $fall]
    }
    if {$fall > -0.001} {
      lappend outcomes keep
    }
  }

  # where setup holds the hold rules decide, and they cannot undo a trial
  # that leaves no endpoint short of hold
  set verdict [dict get $entry verdict]
  set rule [lindex $verdict 1]
  set matched 0
  foreach outcome $outcomes {
    if {$outcome eq "keep"} {
      if {$verdict eq "keep" || ([dict get $entry held] > 0 && $rule in {hold_floor hold_reserve})} {
        set matched 1
      }
    } elseif {$rule eq [lindex $outcome 1] && [near [lindex $verdict 2] [lindex $outcome 2] $room]} {
      set matched 1
    }
  }
  check::note "trial $trial: worst slack [format %.3f [dict get $current worst]] -> [format %.3f [dict get $after worst]],\
      tns [format %.3f $tns_before] -> [format %.3f $tns_after], wns [format %.3f $wns_start] at the start\
      -> [format %.3f $wns_after], reported '$verdict'"
  check::that {$matched} "trial $trial reported '$verdict', the setup rules give [lmap outcome $outcomes {
    expr {$outcome eq "keep" ? "keep" : "[lrange $outcome 0 1] [format %.3f [lindex $outcome 2]]"}
  }]"
  dict lappend seen [expr {$verdict eq "keep" ? "keep" : $rule}] $trial
  if {$verdict eq "keep"} {
    lappend kept $trial
    set current $after
  }
}

# the final drop applies the two setup rules against the start
set judged_kept $kept
while {[llength $kept] > 0} {
  lassign [dict get $begin judged] tns_start wns_start
  lassign [dict get $current judged] tns_final wns_final
  if {!($tns_start < 0 && $tns_final <= $tns_start) && $wns_final >= $wns_start - 0.0015} break
  set kept [lrange $kept 0 end-1]
  set current [state_figures [trial_places $kept]]
}
set want_groups [lsort [concat {*}[lmap trial $kept {dict get $trials $trial arrays}]]]
check::equal $kept_groups $want_groups "arrays kept in the database"
check::equal $dropped [lreverse [lrange $judged_kept [llength $kept] end]] "trials dropped at the final timing"

# the verdicts this case must show
foreach kind [split [check::env SDP_VERDICTS] ,] {
  check::that {[dict exists $seen $kind]} "test case: no trial with verdict $kind (verdicts [dict keys $seen])"
}
check::note "verdicts: $seen"
check::finish
