# whole sites of padding right of a cell; none at a fraction of zero
proc sdp::padding_sites {fraction sites} {
  if {$fraction <= 0} {
    return 0
  }
  return [expr {max(1, int(ceil($fraction * $sites - 1e-9)))}]
}

# Hold cells that fit in the padding of a set of arrays. A cell that drives a
# macro input short of hold at the start keeps room for the input's need.
proc sdp::reserve {config plan arrays start} {
  set block [sdp::block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set fraction [dict get $config params padding_fraction]
  set cell [sdp::hold_cell $config]
  set with_hold [expr {[dict get $config params hold_reserve] && $fraction > 0}]
  set padding 0
  foreach array $arrays {
    foreach placed [dict get $plan arrays $array cells] {
      set inst [$block findInst [lindex $placed 0]]
      set sites [expr {int(ceil([[$inst getMaster] getWidth] / double($site_width)))}]
      set pad [sdp::padding_sites $fraction $sites]
      if {$with_hold} {
        set pad [expr {max($pad, [sdp::hold_need $inst [dict get $start hold]] * [dict get $cell sites])}]
      }
      incr padding $pad
    }
  }
  return [expr {$padding / [dict get $cell sites]}]
}

# the largest need of the macro inputs on the output nets of INST
proc sdp::hold_need {inst hold} {
  set most 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set macro [$load getInst]
      set type [[$macro getMaster] getType]
      if {[string match CORE* $type] || [string match ENDCAP* $type]} continue
      set endpoint "[$macro getName]/[[$load getMTerm] getName]"
      set most [expr {max($most, [lindex [sdp::hold_entry $hold $endpoint] 3])}]
    }
  }
  return $most
}

# final places of a set of kept trials, in run order: the array cells, then
# the displaced cells, one place per cell. A cell that sits in a kept array
# is never moved again as another trial's displaced cell, whichever trial came
# first, and a cell displaced twice takes its later place.
proc sdp::kept_places {plan kept} {
  set places {}
  foreach trial $kept {
    foreach array [dict get $plan trials $trial arrays] {
      foreach cell [dict get $plan arrays $array cells] {
        dict set places [lindex $cell 0] [concat $cell [list sdp_$array]]
      }
    }
  }
  set in_array {}
  foreach name [dict keys $places] {
    dict set in_array $name 1
  }
  foreach trial $kept {
    if {![dict exists $plan displaced $trial]} continue
    foreach cell [dict get $plan displaced $trial] {
      if {![dict exists $in_array [lindex $cell 0]]} {
        dict set places [lindex $cell 0] [concat $cell [list -]]
      }
    }
  }
  return [dict values $places]
}

# moves the design to the places of a set of kept trials; every cell that an
# earlier call moved and this one does not goes back to where it started.
# Returns the instances whose place changed.
proc sdp::place_kept {plan kept} {
  variable origins
  set block [sdp::block]
  set places [sdp::kept_places $plan $kept]
  set wanted {}
  foreach place $places {
    dict set wanted [lindex $place 0] 1
  }
  set before {}
  foreach name [dict keys $origins] {
    if {![dict exists $wanted $name]} {
      set inst [$block findInst $name]
      dict set before $inst [list [$inst getLocation] [$inst getOrient]]
      sdp::put_back $inst [dict get $origins $name]
      dict unset origins $name
    }
  }
  foreach place $places {
    set inst [$block findInst [lindex $place 0]]
    if {![dict exists $before $inst]} {
      dict set before $inst [list [$inst getLocation] [$inst getOrient]]
    }
  }
  foreach item [sdp::move_cells $places] {
    lassign $item inst saved
    set name [$inst getName]
    if {![dict exists $origins $name]} {
      dict set origins $name $saved
    }
  }
  set changed {}
  dict for {inst was} $before {
    if {[list [$inst getLocation] [$inst getOrient]] ne $was} {
      lappend changed $inst
    }
  }
  return $changed
}

proc sdp::seconds_since {began} {
  return [expr {([clock milliseconds] - $began) / 1000.0}]
}

# trials one at a time from the engine session, then the final drop; returns
# the kept trials and a log of every trial for the report. Parasitics are
# estimated again only on the nets of the cells that each step moves.
proc sdp::run_trials {config plan_var start} {
  upvar 1 $plan_var plan
  set budget [dict get $config params trial_budget_s]
  set limit [dict get $config params max_trials]
  set current $start
  variable origins {}
  set kept {}
  set log {}
  set reasons {}
  set answered 0
  set finished 0
  while {$answered < $limit} {
    set began [clock milliseconds]
    set trial [sdp::engine_next plan]
    if {$trial eq "done"} {
      set finished 1
      break
    }
    if {$trial eq ""} continue
    incr answered
    set planned [sdp::seconds_since $began]
    set arrays [dict get $plan trials $trial arrays]
    set moved [sdp::place_kept $plan [concat $kept [list $trial]]]
    set nets [sdp::estimate_nets $moved]
    set after [sdp::figures $config]
    set seconds [sdp::seconds_since $began]
    sdp::fail_point trial
    set held $arrays
    foreach earlier $kept {
      lappend held {*}[dict get $plan trials $earlier arrays]
    }
    set reserve [sdp::reserve $config $plan $held $start]
    set verdict [sdp::judge_trial $start $current $after $reserve]
    lappend log [dict create trial $trial arrays $arrays before $current after $after \
        seconds $seconds planned $planned moved [llength $moved] nets $nets \
        over [expr {$seconds > $budget}] reserve $reserve verdict $verdict]
    if {$verdict eq "keep"} {
      sdp::engine_decide keep
      lappend kept $trial
      set current $after
    } else {
      sdp::engine_decide undo
      sdp::estimate_nets [sdp::place_kept $plan $kept]
      dict set reasons $trial [list trial_worsened [lindex $verdict 2]]
    }
  }

  set final {}
  if {[llength $kept] > 0} {
    set final [sdp::figures $config]
    while {[llength $kept] > 0} {
      set verdict [sdp::judge_final $start $final]
      if {$verdict eq "keep"} break
      set trial [lindex $kept end]
      set kept [lrange $kept 0 end-1]
      sdp::estimate_nets [sdp::place_kept $plan $kept]
      dict set reasons $trial [list dropped_final [lindex $verdict 2]]
      lappend log [dict create trial $trial arrays [dict get $plan trials $trial arrays] verdict $verdict final 1]
      set final [sdp::figures $config]
    }
  }
  return [dict create kept $kept log $log reasons $reasons final $final \
      stopped [expr {!$finished}] answered $answered \
      target [dict get $config params setup_target_fraction]]
}
