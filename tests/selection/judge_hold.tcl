set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]

check::begin judge_hold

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
if {[info commands ::sdp::judge_trial] eq ""} {
  check::stop "::sdp::judge_trial is not defined"
}

# verdict must be WANT: keep, or the rule and, where given, the figure
proc verdict {label want command} {
  if {[catch {uplevel 1 $command} result]} {
    check::fail "$label: error $result"
    return
  }
  if {$want eq "keep"} {
    check::equal $result keep $label
    return
  }
  lassign $result action rule figure
  if {![check::equal [list $action $rule] [lrange $want 0 1] $label]} {
    return
  }
  if {[check::that {[llength $result] == 3 && [string is double -strict $figure]} "$label: no figure in '$result'"]
      && [llength $want] == 3} {
    check::that {$figure == [lindex $want 2]} "$label: figure $figure, expected [lindex $want 2]"
  }
}

# a 5.8 ns clock, so the hold floor is 290 ps; setup gains in both modes,
# so that only the hold rules decide
set floor -290
proc state {tns wns hold} {
  return [dict create tns $tns wns $wns hold $hold]
}
set start_setup {{func -4000 scan -300} {func -150 scan -40}}
set after_setup {{func -3500 scan -250} {func -120 scan -30}}
proc start {hold} {
  return [state {*}$::start_setup $hold]
}
proc after {hold} {
  return [state {*}$::after_setup $hold]
}

# SRAM data and mask pins short at both corners from the start, by the
# IHP figures: about 1.05 ns against 0.35 ns slow and 0.4 ns against 0.15
# ns fast, with a delay cell of 230 ps fast and 522 ps slow
set sram [dict create \
    ram/A_DIN\[0\] [list -254 $floor -694 2] \
    ram/A_DIN\[1\] [list -261 $floor -702 2] \
    ram/A_BM\[0\] [list -230 $floor -520 1]]
set begin [start $sram]

verdict "hold unchanged from a negative start" keep {sdp::judge_trial $begin $begin [after $sram] 0}
verdict "hold a little worse within the floor, need unchanged" keep \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -300 $floor -750 2]]] 0}
verdict "hold better than the start" keep \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -100 $floor -400 1]]] 0}

# the floor, from the lesser of zero and the start, at either corner
verdict "fast corner at the floor exactly" keep \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -544 $floor -694 2]]] 5}
verdict "fast corner 1 ps past the floor" {undo hold_floor 1} \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -545 $floor -694 2]]] 5}
verdict "slow corner 1 ps past the floor" {undo hold_floor 1} \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_BM\[0\] [list -230 $floor -811 1]]] 5}
verdict "slow corner at the floor exactly" keep \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_BM\[0\] [list -230 $floor -810 1]]] 5}
verdict "two endpoints past the floor" {undo hold_floor 2} \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -600 $floor -694 2] \
        ram/A_DIN\[1\] [list -261 $floor -1000 2]]] 5}
set fresh [dict replace $sram q_reg/D [list -291 $floor -10 1]]
verdict "an endpoint non-negative at the start falls 291 ps" {undo hold_floor 1} \
    {sdp::judge_trial $begin $begin [after $fresh] 5}
set fresh [dict replace $sram q_reg/D [list -290 $floor -10 2]]
verdict "an endpoint non-negative at the start falls 290 ps" keep {sdp::judge_trial $begin $begin [after $fresh] 5}

# the floor holds against the start, not against the state before the trial
set before [state {func -3700 scan -280} {func -130 scan -35} \
    [dict replace $sram ram/A_DIN\[0\] [list -500 $floor -694 3]]]
verdict "past the floor from the start, within it from before" {undo hold_floor 1} \
    {sdp::judge_trial $begin $before [after [dict replace $sram ram/A_DIN\[0\] [list -560 $floor -694 3]]] 5}

# hold cells needed grow from the start by no more than the reserve
set grown [dict replace $sram ram/A_DIN\[0\] [list -470 $floor -694 3] ram/A_DIN\[1\] [list -261 $floor -990 3]]
verdict "two hold cells more, a reserve of one" {undo hold_reserve 2} {sdp::judge_trial $begin $begin [after $grown] 1}
verdict "two hold cells more, a reserve of two" keep {sdp::judge_trial $begin $begin [after $grown] 2}
set traded [dict replace $sram ram/A_DIN\[0\] [list -100 $floor -400 1] ram/A_DIN\[1\] [list -261 $floor -990 3]]
verdict "one endpoint needs fewer, another one more" {undo hold_reserve 1} {sdp::judge_trial $begin $begin [after $traded] 0}
verdict "one endpoint needs fewer, another one more, a reserve of one" keep {sdp::judge_trial $begin $begin [after $traded] 1}
set before [state {func -3700 scan -280} {func -130 scan -35} [dict replace $sram ram/A_DIN\[0\] [list -470 $floor -694 3]]]
verdict "growth counted from the start, not from before" {undo hold_reserve 1} \
    {sdp::judge_trial $begin $before [after [dict replace $sram ram/A_DIN\[0\] [list -470 $floor -694 3]]] 0}

# an endpoint missing from the start needs nothing there
set fresh [dict replace $sram q_reg/D [list -20 $floor -10 1]]
verdict "a new short endpoint, no reserve" {undo hold_reserve 1} {sdp::judge_trial $begin $begin [after $fresh] 0}
verdict "a new short endpoint within the reserve" keep {sdp::judge_trial $begin $begin [after $fresh] 1}

# the short forms: no slow slack, no need, and inf
set pairs [dict create ram/A_DIN\[0\] [list -254 $floor]]
verdict "a pair unchanged" keep {sdp::judge_trial [start $pairs] [start $pairs] [after $pairs] 0}
verdict "a pair turned negative counts one hold cell" {undo hold_reserve 1} \
    {sdp::judge_trial [start {}] [start {}] [after $pairs] 0}
set three [dict create ram/A_DIN\[0\] [list -254 $floor -694]]
verdict "a list of three unchanged" keep {sdp::judge_trial [start $three] [start $three] [after $three] 0}
set slow_only [dict create ram/A_DIN\[0\] [list inf $floor -694 2]]
verdict "inf at the fast corner, slow unchanged" keep {sdp::judge_trial [start $slow_only] [start $slow_only] [after $slow_only] 0}
verdict "inf at the fast corner, slow past the floor" {undo hold_floor 1} \
    {sdp::judge_trial [start $slow_only] [start $slow_only] [after [dict create ram/A_DIN\[0\] [list inf $floor -985 2]]] 5}

# the floor comes before the reserve
verdict "past the floor and beyond the reserve" {undo hold_floor 1} \
    {sdp::judge_trial $begin $begin [after [dict replace $sram ram/A_DIN\[0\] [list -900 $floor -694 4]]] 0}

# setup still comes first
set worse [state {func -4100 scan -250} {func -120 scan -30} $sram]
verdict "setup TNS worse with hold unchanged" {undo tns} {sdp::judge_trial $begin $begin $worse 0}

check::finish
