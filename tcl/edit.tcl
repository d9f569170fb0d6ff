namespace eval sdp {
  variable saved {}
  variable marked {}
}

# everything a run may touch, taken before the first edit
proc sdp::save_state {} {
  variable saved
  set block [sdp::block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set saved [dict create places $places \
      regions [$block getRegions] groups [$block getGroups] blockages [$block getBlockages]]
}

proc sdp::restore_state {} {
  variable saved
  if {[dict size $saved] == 0} {
    return
  }
  set block [sdp::block]
  foreach group [$block getGroups] {
    if {$group ni [dict get $saved groups]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {$region ni [dict get $saved regions]} {
      odb::dbRegion_destroy $region
    }
  }
  foreach blockage [$block getBlockages] {
    if {$blockage ni [dict get $saved blockages]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $saved places $inst]} {
      sdp::put_back $inst [dict get $saved places $inst]
    }
  }
  variable marked
  foreach inst $marked {
    foreach key {sdp_master sdp_site} {
      set property [odb::dbStringProperty_find $inst $key]
      if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
      }
    }
  }
  set marked {}
}

proc sdp::put_back {inst place} {
  lassign $place location orient status
  if {[$inst getOrient] ne $orient} {
    $inst setOrient $orient
  }
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
  }
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}

# moves cells to {name x y orient} places; returns how to put them back
proc sdp::move_cells {places} {
  variable db_orients
  set block [sdp::block]
  set undo {}
  foreach place $places {
    lassign $place name x y orient
    set inst [$block findInst $name]
    lappend undo [list $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]]
    set orient [dict get $db_orients $orient]
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
    }
    $inst setLocation $x $y
    if {[$inst getPlacementStatus] ne "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $undo
}

proc sdp::unmove_cells {undo} {
  foreach item [lreverse $undo] {
    sdp::put_back {*}$item
  }
}

# region boxes of every kept array, from the cells where they now lie: one
# box per run of cells and padding in a row. Detailed placement keeps every
# cell outside a group off a region's sites, so the boxes hold nothing else.
proc sdp::array_boxes {plan kept fraction} {
  set block [sdp::block]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]

  set arrays {}
  set used {}
  foreach trial $kept {
    foreach array [dict get $plan trials $trial arrays] {
      lappend arrays $array
      foreach cell [dict get $plan arrays $array cells] {
        dict set used [lindex $cell 2] 1
      }
    }
  }
  set segments {}
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {[dict exists $used $y]} {
      dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getSpacing]]
    }
  }

  # what stops padding in the rows that hold array cells
  set closed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
          [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    sdp::close_rows closed $used $base $height $bounds
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    sdp::close_rows closed $used $base $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set result {}
  foreach array $arrays {
    set spans {}
    foreach cell [dict get $plan arrays $array cells] {
      lassign $cell name x y
      set master [[$block findInst $name] getMaster]
      set segment ""
      foreach candidate [dict get $segments $y] {
        if {$x >= [lindex $candidate 0] && $x < [lindex $candidate 1]} {
          set segment $candidate
        }
      }
      lassign $segment origin end spacing
      set sites [expr {([$master getWidth] + $spacing - 1) / $spacing}]
      set right [expr {$x + $sites * $spacing}]
      set limit [expr {min($end, $right + [sdp::padding_sites $fraction $sites] * $spacing)}]
      if {[dict exists $closed $y]} {
        foreach span [dict get $closed $y] {
          lassign $span x0 x1
          if {$x0 < $limit && $x1 > $right} {
            set limit [expr {max($right, min($limit, $origin + ($x0 - $origin) / $spacing * $spacing))}]
          }
        }
      }
      dict lappend spans $y [list $x $limit]
    }
    set boxes {}
    foreach y [lsort -integer [dict keys $spans]] {
      set runs {}
      foreach span [lsort -integer -index 0 [dict get $spans $y]] {
        lassign $span x0 x1
        if {[llength $runs] && $x0 <= [lindex $runs end 1]} {
          lset runs end 1 [expr {max([lindex $runs end 1], $x1)}]
        } else {
          lappend runs $span
        }
      }
      foreach run $runs {
        lappend boxes [list [lindex $run 0] $y [lindex $run 1] [expr {$y + $height}]]
      }
    }
    dict set result $array $boxes
  }
  return $result
}

proc sdp::close_rows {variable used base height bounds} {
  upvar 1 $variable closed
  lassign $bounds x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $base) / $height)}]
  for {set index $first} {$base + $index * $height < $y1} {incr index} {
    set y [expr {$base + $index * $height}]
    if {[dict exists $used $y]} {
      dict lappend closed $y [list $x0 $x1]
    }
  }
}

# a region with the given boxes and a group per array, and the planned
# master and site on each cell
proc sdp::make_group {name region_name boxes cells} {
  set block [sdp::block]
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $region_name]
    if {$region eq "NULL"} {
      error "region $region_name cannot be made"
    }
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
  }
  set group [odb::dbGroup_create $region $name]
  if {$group eq "NULL"} {
    error "group $name cannot be made"
  }
  foreach cell $cells {
    lassign $cell inst x y orient
    set inst [$block findInst $inst]
    $group addInst $inst
    lappend ::sdp::marked $inst
    sdp::set_property $inst sdp_master [[$inst getMaster] getName]
    sdp::set_property $inst sdp_site "$x $y $orient"
  }
  return $group
}

proc sdp::set_property {object key value} {
  set property [odb::dbStringProperty_find $object $key]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $object $key $value
  } else {
    $property setValue $value
  }
}

# one-input, one-output cells on the array's signal nets when it was made; the
# guard takes only buffers that are not among them
proc sdp::note_neighbours {group} {
  set members {}
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set known {}
  foreach inst [$group getInsts] {
    foreach net [sdp::array_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {![dict exists $members $other] && [sdp::is_buffer_like [$other getMaster]]} {
          dict set known [$other getName] 1
        }
      }
    }
  }
  sdp::set_property $group sdp_known [lsort [dict keys $known]]
}

proc sdp::array_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    lappend nets $net
  }
  return $nets
}

proc sdp::is_buffer_like {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [sdp::signal_mterms $master] {
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# sites, grid, orientation and overlaps of the cells that the run placed
proc sdp::check_legal {names} {
  set block [sdp::block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? max(1, [$tech getManufacturingGrid]) : 1}]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
  set by_y {}
  foreach row $rows {
    lassign [$row getOrigin] x y
    dict lappend by_y $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
        [$row getSpacing] [$row getOrient]]
  }

  set placed {}
  foreach name $names {
    dict set placed [$block findInst $name] 1
  }

  # obstacles by row band: fixed cells, macros with halos, hard blockages
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed $inst]} continue
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    if {![$master isBlock] && $status ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
          [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    sdp::band_add obstacles $base $height $bounds "[expr {[$master isBlock] ? "macro" : "fixed cell"}] [$inst getName]"
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    sdp::band_add obstacles $base $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "hard blockage"
  }

  set cells {}
  foreach inst [dict keys $placed] {
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    if {[$master getHeight] != $height} {
      sdp::fail 010 "$name is [$master getHeight] high, rows are $height"
    }
    if {$x % $grid || $y % $grid} {
      sdp::fail 010 "$name at $x $y is off the manufacturing grid of $grid"
    }
    set row ""
    if {[dict exists $by_y $y]} {
      foreach candidate [dict get $by_y $y] {
        lassign $candidate x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
          set row $candidate
        }
      }
    }
    if {$row eq ""} {
      sdp::fail 010 "$name at $x $y is on no row"
    }
    lassign $row x0 x1 step row_orient
    if {($x - $x0) % $step} {
      sdp::fail 010 "$name at $x $y is not a whole number of sites from its row origin"
    }
    set orient [$inst getOrient]
    set mirrored [dict get {R0 MY MX R180} $row_orient]
    if {$orient ne $row_orient && !($orient eq $mirrored && [$master getSymmetryY])} {
      sdp::fail 010 "$name is [sdp::def_orient $inst] in a row of orientation [dict get {R0 N MX FS} $row_orient]"
    }
    set band [expr {($y - $base) / $height}]
    if {[dict exists $obstacles $band]} {
      foreach obstacle [dict get $obstacles $band] {
        lassign $obstacle a0 b0 a1 b1 what
        if {$x < $a1 && $a0 < $x + $width && $y < $b1 && $b0 < $y + $height} {
          sdp::fail 010 "$name at $x $y overlaps $what"
        }
      }
    }
    dict lappend cells $band [list $x [expr {$x + $width}] $name]
  }
  dict for {band list} $cells {
    set previous ""
    foreach cell [lsort -integer -index 0 $list] {
      if {$previous ne "" && [lindex $cell 0] < [lindex $previous 1]} {
        sdp::fail 010 "[lindex $cell 2] overlaps [lindex $previous 2]"
      }
      set previous $cell
    }
  }
}

proc sdp::band_add {variable base height bounds what} {
  upvar 1 $variable bands
  lassign $bounds x0 y0 x1 y1
  for {set band [expr {($y0 - $base) / $height}]} {$band * $height + $base < $y1} {incr band} {
    dict lappend bands $band [list $x0 $y0 $x1 $y1 $what]
  }
}
