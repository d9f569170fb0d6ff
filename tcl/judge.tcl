namespace eval sdp {}

# Hold is charged only with its change from the start, since an SRAM input
# that needs more hold than any flop gives is short before any array moves.
proc sdp::judge_trial {start before after reserve} {
  set verdict [sdp::judge_setup $start $before $after]
  if {$verdict ne "keep"} {
    return [lreplace $verdict 0 0 undo]
  }

  set start_hold [dict get $start hold]
  set after_hold [dict get $after hold]
  set fallen 0
  foreach endpoint [dict keys $after_hold] {
    lassign [sdp::hold_entry $after_hold $endpoint] fast floor slow
    lassign [sdp::hold_entry $start_hold $endpoint] was_fast was_floor was_slow
    if {$floor eq ""} {
      set floor $was_floor
    }
    if {$floor eq ""} continue
    if {$fast < min(0.0, $was_fast) + $floor || $slow < min(0.0, $was_slow) + $floor} {
      incr fallen
    }
  }
  if {$fallen > 0} {
    return [list undo hold_floor $fallen]
  }

  set growth 0
  foreach endpoint [dict keys [dict merge $start_hold $after_hold]] {
    set need [lindex [sdp::hold_entry $after_hold $endpoint] 3]
    set was [lindex [sdp::hold_entry $start_hold $endpoint] 3]
    incr growth [expr {max(0, $need - $was)}]
  }
  if {$growth > $reserve} {
    return [list undo hold_reserve $growth]
  }
  return keep
}

proc sdp::judge_final {start final} {
  set verdict [sdp::judge_setup $start $start $final]
  if {$verdict ne "keep"} {
    return [lreplace $verdict 0 0 drop]
  }
  return keep
}

# tns against the state before, wns against the start, no tolerance
proc sdp::judge_setup {start before after} {
  dict for {mode tns} [dict get $before tns] {
    if {$tns < 0} {
      set now [sdp::figure $after tns $mode]
      if {!($now > $tns)} {
        return [list fail tns [sdp::ps [expr {$now - $tns}]]]
      }
    }
  }
  dict for {mode wns} [dict get $start wns] {
    set now [sdp::figure $after wns $mode]
    if {$now < $wns} {
      return [list fail wns [sdp::ps [expr {$now - $wns}]]]
    }
  }
  return keep
}

proc sdp::figure {figures key mode} {
  if {![dict exists $figures $key $mode]} {
    error "no $key figure for mode $mode"
  }
  return [dict get $figures $key $mode]
}

# Fast slack, floor, slow slack and need of an endpoint. A missing endpoint
# needs nothing, and an entry without its slow slack or need counts one hold
# cell where it gives a negative slack.
proc sdp::hold_entry {hold endpoint} {
  if {![dict exists $hold $endpoint]} {
    return {inf {} inf 0}
  }
  lassign [dict get $hold $endpoint] fast floor slow need
  if {$slow eq ""} {
    set slow inf
  }
  if {$need eq ""} {
    set need [expr {$fast < 0 || $slow < 0 ? 1 : 0}]
  }
  return [list $fast $floor $slow $need]
}

proc sdp::ps {value} {
  return [format %.3f $value]
}
