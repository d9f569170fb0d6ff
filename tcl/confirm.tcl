namespace eval sdp {
  variable propagated {}
}

# clocks that a scratch tree propagates, per mode, so that they can be made
# ideal again; clocks that the SDC already propagates are left alone
proc sdp::propagate_clocks {config} {
  variable propagated
  dict for {mode sdc} [dict get $config modes] {
    sta::set_cmd_scene [sta::find_scene [sdp::scene_of $config $mode slow]]
    foreach clock [all_clocks] {
      if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
        dict lappend propagated $mode [get_name $clock]
      }
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex [dict keys [dict get $config scenes]] 0]]
}

proc sdp::ideal_clocks {config} {
  variable propagated
  dict for {mode names} $propagated {
    sta::set_cmd_scene [sta::find_scene [sdp::scene_of $config $mode slow]]
    foreach name $names {
      unset_propagated_clock [get_clocks $name]
    }
  }
  set propagated {}
  sta::set_cmd_scene [sta::find_scene [lindex [dict keys [dict get $config scenes]] 0]]
}

# undoes a scratch pass; the journal takes back every cell, net and move of
# repair and tree, and the global router's grid, which no journal records,
# is emptied
proc sdp::undo_scratch {config} {
  variable eco_open
  set block [sdp::block]
  if {$eco_open} {
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    set eco_open 0
  }
  sdp::ideal_clocks $config
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    $grid resetCongestionMap
    $grid resetGrid
  }
}

# one scratch pass on the places of the trials KEPT: repair, the clock tree
# with `confirm tree`, global route, all scenes timed on its parasitics, and
# everything undone to the start digest
proc sdp::confirm_pass {config plan kept digest} {
  variable eco_open
  set block [sdp::block]
  set mode [dict get $config params confirm]
  odb::dbDatabase_beginEco $block
  set eco_open 1
  sdp::move_cells [sdp::kept_places $plan $kept]
  estimate_parasitics -placement
  if {[dict get $config params scratch_repair] && [catch {repair_design} message]} {
    sdp::fail 012 "the scratch repair of the confirmation failed: $message"
  }

  # the tree keeps the wire unit of its previous run, and a second run in
  # one process then leaves its characterization range (CTS-0065)
  if {$mode eq "tree"} {
    sdp::propagate_clocks $config
    cts::reset_wire_segment_distance_unit
    if {[catch {clock_tree_synthesis {*}[dict get $config tree] -apply_ndr none} message]} {
      sdp::fail 012 "the scratch clock tree failed: $message"
    }
  }

  set route [dict get $config route]
  if {$route ne "" && [catch {uplevel #0 [list source $route]} message]} {
    sdp::fail 012 "route file $route fails: $message"
  }
  if {[catch {global_route -allow_congestion} message]} {
    sdp::fail 012 "the scratch global route failed: $message"
  }
  estimate_parasitics -global_routing
  set figures [sdp::figures $config]
  sdp::fail_point confirm

  sdp::undo_scratch $config
  set now [sdp::digest]
  if {$now ne $digest} {
    sdp::fail 012 "after the confirmation pass is undone the digest is $now, not the start's $digest"
  }
  return $figures
}

# the kept selection timed once on routed parasitics, against the start timed
# the same way; arrays are dropped, last kept first, until the rules hold
proc sdp::confirm {config plan outcome digest} {
  set kept [dict get $outcome kept]
  set mode [dict get $config params confirm]
  if {$mode eq "none" || [llength $kept] == 0} {
    return $outcome
  }
  set began [clock milliseconds]
  set reference [sdp::confirm_pass $config $plan {} $digest]
  set passes 1
  set log [dict get $outcome log]
  set reasons [dict get $outcome reasons]
  set confirmed {}
  while {[llength $kept] > 0} {
    set confirmed [sdp::confirm_pass $config $plan $kept $digest]
    incr passes
    set verdict [sdp::judge_final $reference $confirmed]
    if {$verdict eq "keep"} break
    set trial [lindex $kept end]
    set kept [lrange $kept 0 end-1]
    dict set reasons $trial [list dropped_confirm [lindex $verdict 2]]
    lappend log [dict create trial $trial arrays [dict get $plan trials $trial arrays] \
        verdict $verdict confirm 1 after $confirmed]
    set confirmed {}
  }
  estimate_parasitics -placement
  return [dict merge $outcome [dict create kept $kept log $log reasons $reasons \
      confirm [dict create mode $mode reference $reference final $confirmed passes $passes \
      seconds [sdp::seconds_since $began]]]]
}
