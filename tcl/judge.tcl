namespace eval sdp {}

# an endpoint missing from a hold dict has non-negative slack, since the
# front end times only the negative ones
proc sdp::judge_trial {start before after reserve} {
  set verdict [sdp::judge_setup $start $before $after]
  if {$verdict ne "keep"} {
    return [lreplace $verdict 0 0 undo]
  }

  set fallen 0
  set turned 0
  set start_hold [dict get $start hold]
  set before_hold [dict get $before hold]
  set after_hold [dict get $after hold]
  foreach endpoint [dict keys [dict merge $start_hold $after_hold]] {
    lassign [sdp::hold_pair $after_hold $endpoint] slack floor
    if {[dict exists $start_hold $endpoint]} {
      lassign [dict get $start_hold $endpoint] start_slack floor
    } else {
      set start_slack inf
    }
    if {$floor ne "" && $start_slack >= $floor && $slack < $floor} {
      incr fallen
    }
  }
  if {$fallen > 0} {
    return [list undo hold_floor $fallen]
  }

  foreach endpoint [dict keys $after_hold] {
    set slack [lindex [dict get $after_hold $endpoint] 0]
    set was [lindex [sdp::hold_pair $before_hold $endpoint] 0]
    if {$was >= 0 && $slack < 0} {
      incr turned
    }
  }
  if {$turned > $reserve} {
    return [list undo hold_reserve $turned]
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

proc sdp::hold_pair {hold endpoint} {
  if {[dict exists $hold $endpoint]} {
    return [dict get $hold $endpoint]
  }
  return {inf {}}
}

proc sdp::ps {value} {
  return [format %.3f $value]
}
