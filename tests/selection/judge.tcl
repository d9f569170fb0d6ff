set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]

check::begin judge_rules

# the front-end file that defines the verdict procedures, sourced alone
set found {}
foreach file [glob -nocomplain [file join [check::env SDP_REPO] tcl *.tcl]] {
  if {[regexp {proc\s+(::)?(sdp::)?judge_trial\s} [check::read_text $file]]} {
    lappend found $file
  }
}
if {[llength $found] != 1} {
  check::stop "expected one front-end file defining judge_trial, found [llength $found]: $found"
}
if {[catch {source [lindex $found 0]} message]} {
  check::stop "[lindex $found 0] does not load in plain tclsh: $message"
}
foreach command {::sdp::judge_trial ::sdp::judge_final} {
  if {[info commands $command] eq ""} {
    check::stop "$command is not defined"
  }
}

set quiet_hold {ram/clk {25 -10} acc_q_reg_3_/D {2 -10} wd_q_reg_7_/D {40 -10}}
proc figures {tns wns {hold {}}} {
  if {$hold eq ""} {
    set hold $::quiet_hold
  }
  return [dict create tns $tns wns $wns hold $hold]
}

# verdict must match WANT: keep, or the rule of an undo or drop
proc verdict {label want command} {
  if {[catch {uplevel 1 $command} result]} {
    check::fail "$label: error $result"
    return
  }
  set word [lindex $result 0]
  if {$want eq "keep"} {
    check::equal $result keep $label
    return
  }
  lassign $want action rule
  if {![check::equal [lrange $result 0 1] [list $action $rule] $label]} {
    return
  }
  check::that {[llength $result] == 3 && [string is double -strict [lindex $result 2]]} \
      "$label: the verdict '$result' gives no figure"
}

set start [figures {func -900 hostclk -120} {func -60 hostclk -20}]

# R3: a compaction that takes a few ps off short paths is kept
set after [figures {func -700 hostclk -110} {func -50 hostclk -20} \
    {ram/clk {21 -10} acc_q_reg_3_/D {-3 -10} wd_q_reg_7_/D {36 -10}}]
verdict "hold shortened above the floor, within the reserve" keep {sdp::judge_trial $start $start $after 4}
verdict "hold buffers beyond the reserve" {undo hold_reserve} {sdp::judge_trial $start $start $after 0}
set below [dict replace $after hold {ram/clk {21 -10} acc_q_reg_3_/D {-12 -10} wd_q_reg_7_/D {36 -10}}]
verdict "hold below the floor" {undo hold_floor} {sdp::judge_trial $start $start $below 8}

# an endpoint already below the floor at the start does not count against the trial
set low_start [dict replace $start hold {ram/clk {25 -10} acc_q_reg_3_/D {-20 -10} wd_q_reg_7_/D {40 -10}}]
set low_after [dict replace $after hold {ram/clk {21 -10} acc_q_reg_3_/D {-22 -10} wd_q_reg_7_/D {36 -10}}]
verdict "endpoint below the floor since the start" keep {sdp::judge_trial $low_start $low_start $low_after 4}

# R4: no tolerance on WNS, TNS judged in each mode
set worse_wns [figures {func -700 hostclk -100} {func -50 hostclk -21}]
verdict "1 ps of WNS lost in the second mode" {undo wns} {sdp::judge_trial $start $start $worse_wns 4}
set mixed [figures {func -700 hostclk -121} {func -50 hostclk -20}]
verdict "TNS better in one mode, worse in the other" {undo tns} {sdp::judge_trial $start $start $mixed 4}
set flat [figures {func -700 hostclk -120} {func -50 hostclk -20}]
verdict "TNS unchanged in a mode where it is negative" {undo tns} {sdp::judge_trial $start $start $flat 4}

# TNS against the state before the trial, WNS against the start
set before [figures {func -600 hostclk -100} {func -30 hostclk -15}]
set later [figures {func -550 hostclk -95} {func -40 hostclk -18}]
verdict "WNS worse than before the trial but not than the start" keep {sdp::judge_trial $start $before $later 4}
set regress [figures {func -650 hostclk -95} {func -40 hostclk -18}]
verdict "TNS better than the start but worse than before the trial" {undo tns} {sdp::judge_trial $start $before $regress 4}

# the TNS rule does not apply to a mode whose TNS is not negative
set clean_start [figures {func -900 hostclk 0} {func -60 hostclk 0}]
set clean_after [figures {func -700 hostclk 0} {func -50 hostclk 0}]
verdict "mode without negative TNS" keep {sdp::judge_trial $clean_start $clean_start $clean_after 4}

# the final state against the start
verdict "final state better in both modes" keep {sdp::judge_final $start $later}
verdict "final TNS worse in the second mode" {drop tns} {sdp::judge_final $start [figures {func -700 hostclk -130} {func -50 hostclk -20}]}
verdict "final WNS 1 ps worse in the second mode" {drop wns} {sdp::judge_final $start $worse_wns}

check::finish
