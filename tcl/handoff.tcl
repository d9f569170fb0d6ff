# a flow variable from the environment, or the fallback when unset or empty
proc sdp::flow_setting {name fallback} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $fallback
}

# the steps of the flow's detailed placement stage, with the padding and
# arguments that the flow's variables give
proc sdp::legalize_design {} {
  set padding [sdp::flow_setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
  set_placement_padding -global -left $padding -right $padding
  detailed_placement {*}[sdp::flow_setting DETAIL_PLACEMENT_ARGS ""]

  # the flow's default limit of 5 sites and 1 row when DPO_MAX_DISPLACEMENT
  # is unset: without a limit improve_placement moved one lsu cell 1,194 um
  if {[sdp::flow_setting ENABLE_DPO 1]} {
    improve_placement -max_displacement [sdp::flow_setting DPO_MAX_DISPLACEMENT {5 1}]
  }
  optimize_mirroring
  check_placement
}

proc sdp::array_cells {plan kept} {
  set names {}
  foreach trial $kept {
    foreach array [dict get $plan trials $trial arrays] {
      foreach cell [dict get $plan arrays $array cells] {
        lappend names [lindex $cell 0]
      }
    }
  }
  return [lsort -unique $names]
}

# legalizes every cell but LOCKED ones, whose status is put back afterwards,
# on error too; returns the moves as {name x y orient} and their figures
proc sdp::legalize_around {locked} {
  variable orients
  set block [sdp::block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set statuses {}
  foreach name $locked {
    set inst [$block findInst $name]
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }

  sdp::core_begin
  set failed [catch {sdp::legalize_design} message]
  sdp::core_end
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    error $message
  }

  set row [lindex [$block getRows] 0]
  set site_width [$row getSpacing]
  set row_height [[$row getSite] getHeight]
  set units [$block getDbUnitsPerMicron]
  set moves {}
  set moved 0
  set mirrored 0
  lassign {0 0} total_x total_y
  lassign {-1 - 0 0} largest largest_name largest_x largest_y
  dict for {inst place} $before {
    lassign $place x0 y0 orient0
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {$x == $x0 && $y == $y0 && $orient eq $orient0} continue
    lappend moves [list [$inst getName] $x $y [dict get $orients $orient]]
    if {$x == $x0 && $y == $y0} {
      incr mirrored
      continue
    }
    incr moved
    set dx [expr {abs($x - $x0)}]
    set dy [expr {abs($y - $y0)}]
    incr total_x $dx
    incr total_y $dy
    if {$dx + $dy > $largest} {
      lassign [list [expr {$dx + $dy}] [$inst getName] $dx $dy] largest largest_name largest_x largest_y
    }
  }

  set scale [list $units $site_width $row_height]
  return [dict create moves $moves moved $moved mirrored $mirrored locked [llength $locked] \
      total [sdp::displacement $total_x $total_y $scale] \
      largest [sdp::displacement $largest_x $largest_y $scale] largest_cell $largest_name]
}

# a displacement as um, sites along the rows and rows
proc sdp::displacement {dx dy scale} {
  lassign $scale units site_width row_height
  return [list [format %.3f [expr {double($dx + $dy) / $units}]] \
      [format %.1f [expr {double($dx) / $site_width}]] [format %.1f [expr {double($dy) / $row_height}]]]
}

proc sdp::handoff_line {figures} {
  return "[dict get $figures moved] cells moved and [dict get $figures mirrored] mirrored in place,\
      total [lindex [dict get $figures total] 0] um, largest [lindex [dict get $figures largest] 0] um"
}

proc sdp::handoff_report {handoff} {
  set text "\nhand-off legalization\n"
  switch [dict get $handoff state] {
    off {
      append text "  off\n"
    }
    idle {
      append text "  not run, no trial answered\n"
    }
    done {
      lassign [dict get $handoff total] total total_sites total_rows
      lassign [dict get $handoff largest] largest largest_sites largest_rows
      append text "  on, [format %.1f [dict get $handoff seconds]] s, [dict get $handoff locked] array cells locked\n"
      append text "  [dict get $handoff moved] cells moved, [dict get $handoff mirrored] mirrored in place\n"
      append text "  total displacement $total um ($total_sites sites, $total_rows rows)\n"
      append text "  largest displacement $largest um ($largest_sites sites, $largest_rows rows), [dict get $handoff largest_cell]\n"
    }
  }
  return $text
}
