# structural records of the snapshot, taken from the start database
proc sdp::structure {config} {
  variable orients
  variable statuses
  set block [sdp::block]
  set tech [[ord::get_db] getTech]
  set records {}

  lappend records "design [$block getName]"
  lappend records "units [$block getDbUnitsPerMicron]"
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  lappend records "grid [expr {$grid > 0 ? $grid : 1}]"
  set die [$block getDieArea]
  lappend records "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  dict for {key value} [dict get $config params] {
    lappend records "param $key $value"
  }
  dict for {corner spec} [dict get $config corners] {
    foreach file [dict get $spec files] {
      if {[regexp {\s} $file]} {
        sdp::fail 013 "Liberty path '$file' holds white space"
      }
      lappend records "liberty $corner [dict get $spec role] $file"
    }
  }

  set index 0
  foreach layer [$tech getLayers] {
    set type [string tolower [$layer getType]]
    if {$type ni {routing cut}} {
      set type other
    }
    lappend records "layer [$layer getName] $index $type"
    incr index
  }

  set masters {}
  set halos {}
  set inst_records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters $master 1
    lassign [$inst getLocation] x y
    lappend inst_records "inst [$inst getName] [$master getName] $x $y [dict get $orients [$inst getOrient]] [dict get $statuses [$inst getPlacementStatus]]"
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend halos "halo [$inst getName] [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
    }
  }

  set sites {}
  foreach row [$block getRows] {
    dict set sites [$row getSite] 1
  }
  foreach master [dict keys $masters] {
    set site [$master getSite]
    if {$site ne "NULL"} {
      dict set sites $site 1
    }
  }
  foreach site [lsort [dict keys $sites]] {
    lappend records "site [$site getName] [$site getWidth] [$site getHeight] [$site getClass] [sdp::symmetry $site]"
  }

  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend records "row [$row getName] [[$row getSite] getName] $x $y [sdp::row_orient $row] [$row getSiteCount] [$row getSpacing]"
  }

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] || [$blockage getMaxDensity] < 100 ? "soft" : "hard"}]
    lappend records "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
  }

  set pin_records {}
  set rect_records {}
  foreach master [lsort [dict keys $masters]] {
    set name [$master getName]
    set site [$master getSite]
    set site_name [expr {$site eq "NULL" ? "-" : [$site getName]}]
    lappend records "master $name [$master getType] [$master getWidth] [$master getHeight] [sdp::symmetry $master] $site_name"
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set direction [dict get {INPUT input OUTPUT output INOUT inout FEEDTHRU inout} [$mterm getIoType]]
      set use [string tolower [$mterm getSigType]]
      if {$use ni {signal clock power ground}} {
        set use signal
      }
      lappend pin_records "mpin $name $pin $direction $use"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lappend rect_records "mrect $name $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  lappend records {*}$pin_records {*}$rect_records {*}$halos {*}$inst_records

  set dx0 [$die xMin]
  set dy0 [$die yMin]
  set dx1 [$die xMax]
  set dy1 [$die yMax]
  foreach bterm [$block getBTerms] {
    set direction [dict get {INPUT input OUTPUT output INOUT inout FEEDTHRU inout} [$bterm getIoType]]
    set location [$bterm getFirstPinLocation]
    if {[llength $location] == 3 && [lindex $location 0]} {
      lassign $location - x y
      set side [lindex [lsort -integer -index 0 [list \
          [list [expr {$x - $dx0}] W] [list [expr {$dx1 - $x}] E] \
          [list [expr {$y - $dy0}] S] [list [expr {$dy1 - $y}] N]]] 0 1]
    } else {
      lassign {0 0 -} x y side
    }
    lappend records "port [$bterm getName] $direction $x $y $side"
  }

  set mterm_names {}
  foreach net [$block getNets] {
    set line "net [$net getName] [string tolower [$net getSigType]]"
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {![dict exists $mterm_names $mterm]} {
        dict set mterm_names $mterm [$mterm getName]
      }
      append line " [[$iterm getInst] getName] [dict get $mterm_names $mterm]"
    }
    foreach bterm [$net getBTerms] {
      append line " - [$bterm getName]"
    }
    lappend records $line
  }

  lappend records {*}[sdp::power_vias $block $tech]
  return $records
}

proc sdp::symmetry {object} {
  set axes {}
  foreach {axis method} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
    if {[$object $method]} {
      lappend axes $axis
    }
  }
  return [expr {[llength $axes] ? [join $axes +] : "-"}]
}

# via stacks of the power nets that meet a row; vias at one point form a stack
proc sdp::power_vias {block tech} {
  set order {}
  set index 0
  foreach layer [$tech getLayers] {
    dict set order [$layer getName] $index
    lappend names [$layer getName]
    incr index
  }
  # rows by height band, so that a stack meets only the rows of its bands
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set bands {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [list $x $y [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [expr {$y + $height}]]
    dict lappend bands [expr {($y - $base) / $height}] $box
  }

  set stacks {}
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL"} continue
        set low [dict get $order [[$via getBottomLayer] getName]]
        set high [dict get $order [[$via getTopLayer] getName]]
        set key [$box getViaXY]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $stacks $key]} {
          lassign [dict get $stacks $key] x0 y0 x1 y1
          lassign $bounds a0 b0 a1 b1
          set bounds [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          lassign [dict get $spans $key] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set stacks $key $bounds
        dict set spans $key [list $low $high]
      }
    }
  }

  set records {}
  dict for {key bounds} $stacks {
    lassign $bounds x0 y0 x1 y1
    set meets 0
    for {set band [expr {($y0 - $base) / $height}]} {$band <= ($y1 - 1 - $base) / $height} {incr band} {
      if {![dict exists $bands $band]} continue
      foreach row [dict get $bands $band] {
        lassign $row r0 s0 r1 s1
        if {$x0 < $r1 && $r0 < $x1 && $y0 < $s1 && $s0 < $y1} {
          set meets 1
          break
        }
      }
      if {$meets} break
    }
    if {!$meets} continue
    lassign [dict get $spans $key] low high
    lappend records "via $x0 $y0 $x1 $y1 [join [lrange $names $low $high] +]"
  }
  return $records
}
