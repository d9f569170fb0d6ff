namespace eval sdp {
  variable guard_locked {}
  variable core_saved {}
  variable core_depth 0
}

proc sdp::array_groups {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    return {}
  }
  return [lmap group [$block getGroups] {
    expr {[string match sdp_* [$group getName]] ? $group : [continue]}
  }]
}

proc sdp::property_value {object key} {
  set property [odb::dbStringProperty_find $object $key]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# before a detailed placement: array cells that repair left alone are
# locked, resized cells and new buffers on array nets take free runs of
# sites in the region, and a resized cell that no run holds leaves its group
proc sdp::guard_begin {} {
  variable guard_locked
  set guard_locked {}
  set groups [sdp::array_groups]
  if {[llength $groups] == 0} {
    return 0
  }
  sdp::core_begin
  set padding 0
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]
      && [string is integer -strict $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set padding [expr {max(0, $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT))}]
  }

  foreach group $groups {
    sdp::lock_unresized [$group getInsts]
  }

  set offered 0
  set adopted 0
  set released 0
  foreach group $groups {
    set members [$group getInsts]
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [lmap box [$region getBoundaries] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set buffers [sdp::new_buffers $group $members $boxes]
    set movable [lmap inst $members {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
    if {[llength $buffers] + [llength $movable] == 0} continue
    incr offered [llength $buffers]
    if {![info exists unmoving]} {
      set unmoving [sdp::unmoving_cells]
    }

    # group cells go first, each placed on its run, because detailed
    # placement stops the flow when a group cell finds no site in its region
    set rows [sdp::region_rows $group $boxes $unmoving $padding]
    foreach inst $movable {
      set spot [sdp::take_nearest rows $inst $padding]
      if {$spot eq ""} {
        $group removeInst $inst
        sdp::set_property $group sdp_left [concat [sdp::property_value $group sdp_left] [list [$inst getName]]]
        incr released
        continue
      }
      sdp::put_on $inst $spot
    }
    foreach buffer $buffers {
      set spot [sdp::take_nearest rows $buffer $padding]
      if {$spot ne ""} {
        sdp::put_on $buffer $spot
        $group addInst $buffer
        set bbox [$buffer getBBox]
        lappend unmoving [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $group PLACED]
        incr adopted
      }
    }
  }
  puts "guard: [llength $guard_locked] array cells locked, $adopted of $offered buffers in array regions adopted,\
      $released group cells without room released"
  return [llength $guard_locked]
}

# a cell mirrored about a vertical axis stays mirrored on a row of its own parity
proc sdp::put_on {inst spot} {
  lassign $spot x y orient
  set mirrored [dict get {R0 MY MX R180} $orient]
  set now [$inst getOrient]
  if {$now ne $orient && !($now eq $mirrored && [[$inst getMaster] getSymmetryY])} {
    $inst setOrient $orient
  }
  if {[$inst getLocation] ne [list $x $y]} {
    $inst setLocation $x $y
  }
}

# buffers that repair added on the nets of MEMBERS inside BOXES, the one
# nearest an array cell of its net first
proc sdp::new_buffers {group members boxes} {
  set known {}
  foreach name [concat [sdp::property_value $group sdp_known] [sdp::property_value $group sdp_left]] {
    dict set known $name 1
  }
  set distance {}
  foreach inst $members {
    lassign [$inst getLocation] member_x member_y
    foreach net [sdp::array_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[$other getGroup] ne "NULL" || [dict exists $known [$other getName]]} continue
        if {[$other getPlacementStatus] ni {PLACED SUGGESTED}} continue
        if {![sdp::is_buffer_like [$other getMaster]] || ![sdp::overlaps_boxes [$other getBBox] $boxes]} continue
        lassign [$other getLocation] x y
        set span [expr {abs($x - $member_x) + abs($y - $member_y)}]
        if {![dict exists $distance $other] || $span < [dict get $distance $other]} {
          dict set distance $other $span
        }
      }
    }
  }
  set order [lmap {inst span} $distance {list $span [$inst getName] $inst}]
  set order [lsort -integer -index 0 [lsort -index 1 $order]]
  return [lmap entry $order {lindex $entry 2}]
}

proc sdp::overlaps_boxes {bbox boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# cells that take sites in a region: detailed placement moves every cell
# outside a group off a region's sites, so only grouped, fixed and locked
# cells and hard blockages count
proc sdp::unmoving_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set owner [$inst getGroup]
    if {$status in {NONE UNPLACED} || ($status in {PLACED SUGGESTED} && $owner eq "NULL")} continue
    set bbox [$inst getBBox]
    lappend cells [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $owner $status]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend cells [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] NULL FIXED]
    }
  }
  return $cells
}

# free site spans of every row inside BOXES, without the sites of UNMOVING
# cells other than the group's own movable ones
proc sdp::region_rows {group boxes unmoving padding} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin y
    set spacing [$row getSpacing]
    set top [expr {$y + [[$row getSite] getHeight]}]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $top > $y1} continue
      set first [expr {max(0, ($x0 - $origin + $spacing - 1) / $spacing)}]
      set end [expr {min([$row getSiteCount], ($x1 - $origin) / $spacing)}]
      if {$first < $end} {
        lappend spans [list $first $end]
      }
    }
    if {[llength $spans]} {
      dict set rows $row [list $origin $y $top $spacing [[$row getSite] getName] \
          [$row getOrient] [sdp::merge_spans $spans]]
    }
  }
  if {[dict size $rows] == 0} {
    return {}
  }

  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  foreach cell $unmoving {
    lassign $cell left bottom right top owner status
    if {$owner eq $group && $status in {PLACED SUGGESTED}} continue
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      set rows [sdp::take_box $rows [lrange $cell 0 3] $padding]
    }
  }
  return $rows
}

proc sdp::merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span first end
    if {[llength $merged] && $first <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# ROWS without the sites under BOX, widened by PADDING sites each side
proc sdp::take_box {rows box padding} {
  lassign $box x0 y0 x1 y1
  dict for {row entry} $rows {
    lassign $entry origin y top spacing site orient spans
    if {$y >= $y1 || $top <= $y0} continue
    set first [expr {($x0 - $origin) / $spacing - $padding}]
    set end [expr {($x1 - $origin + $spacing - 1) / $spacing + $padding}]
    set left {}
    foreach span $spans {
      lassign $span from to
      if {$to <= $first || $from >= $end} {
        lappend left $span
        continue
      }
      if {$from < $first} {
        lappend left [list $from $first]
      }
      if {$to > $end} {
        lappend left [list $end $to]
      }
    }
    dict set rows $row [lreplace $entry 6 6 $left]
  }
  return $rows
}

# the free spot nearest INST's location that holds it with its padding,
# taken out of the rows in ROWS_NAME; empty when none does
proc sdp::take_nearest {rows_name inst padding} {
  upvar 1 $rows_name rows
  set master [$inst getMaster]
  if {[$master getSite] eq "NULL"} {
    return ""
  }
  set own_site [[$master getSite] getName]
  lassign [$inst getLocation] want_x want_y
  set best ""
  dict for {row entry} $rows {
    lassign $entry origin y top spacing site orient spans
    if {$site ne $own_site} continue
    set width [expr {([$master getWidth] + $spacing - 1) / $spacing}]
    set wanted [expr {round(double($want_x - $origin) / $spacing)}]
    foreach span $spans {
      lassign $span from to
      set low [expr {$from + $padding}]
      set high [expr {$to - $padding - $width}]
      if {$high < $low} continue
      set index [expr {min(max($wanted, $low), $high)}]
      set x [expr {$origin + $index * $spacing}]
      set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $y $orient $index $width]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost row x y orient index width
  lassign [dict get $rows $row] origin - - spacing
  set rows [sdp::take_box $rows [list [expr {$origin + $index * $spacing}] $y \
      [expr {$origin + ($index + $width) * $spacing}] [expr {$y + 1}]] $padding]
  return [list $x $y $orient]
}

proc sdp::lock_unresized {members} {
  variable guard_locked
  foreach inst $members {
    if {[$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [sdp::property_value $inst sdp_master]} {
      $inst setPlacementStatus LOCKED
      lappend guard_locked [$inst getName]
    }
  }
}

# Detailed placement's region check finds a cell's row as its height in
# rows above the core's lower edge, while its grid numbers the rows from the
# lowest one. Where no row runs along the core's lower edge (rows left out
# under macros there), every group cell is looked for that many rows too high
# and fails the check (DPL-0008, then DPL-0033), or lies past the grid's last
# row (a range error). While the tool's groups are on the design, the core's
# lower edge is therefore raised to the lowest row for each detailed
# placement step and its check, and put back after it. Calls may nest: only
# the outermost raises and puts back. Returns 1 when this call raised it.
proc sdp::core_begin {} {
  variable core_saved
  variable core_depth
  incr core_depth
  if {$core_depth > 1} {
    return 0
  }
  set core_saved {}
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [sdp::array_groups]] == 0} {
    return 0
  }
  set lowest ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  }
  set core [$block getCoreArea]
  if {$lowest eq "" || $lowest <= [$core yMin] || $lowest >= [$core yMax]} {
    return 0
  }
  set core_saved [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set raised [odb::Rect]
  $raised init [$core xMin] $lowest [$core xMax] [$core yMax]
  $block setCoreArea $raised
  return 1
}

# puts back the core that core_begin raised; returns 1 when it did
proc sdp::core_end {} {
  variable core_saved
  variable core_depth
  if {$core_depth > 0} {
    incr core_depth -1
  }
  if {$core_depth > 0 || [llength $core_saved] != 4} {
    return 0
  }
  set core [odb::Rect]
  $core init {*}$core_saved
  set core_saved {}
  [ord::get_db_block] setCoreArea $core
  return 1
}

# after it: the cells that guard_begin locked are placed again; in a process
# that did not run guard_begin, every locked array cell is
proc sdp::guard_end {} {
  variable guard_locked
  sdp::core_end
  set block [ord::get_db_block]
  if {[info exists guard_locked] && [llength $guard_locked] > 0} {
    set cells [lmap name $guard_locked {$block findInst $name}]
  } else {
    set cells {}
    foreach group [sdp::array_groups] {
      lappend cells {*}[$group getInsts]
    }
  }
  set count 0
  foreach inst $cells {
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  set guard_locked {}
  return $count
}

# after the last placement step: the tool's groups and then its emptied
# regions are taken off the design, so that a placement check outside the
# guard does not meet detailed placement's region fault; cells, their status
# and their properties stay as they are. Returns the number of groups taken off.
proc sdp::release_arrays {args} {
  if {[llength $args] != 0} {
    error "usage: sdp::release_arrays"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "sdp::release_arrays: no design is loaded"
  }
  set groups 0
  set cells 0
  foreach group [sdp::array_groups] {
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    incr cells [llength $members]
    odb::dbGroup_destroy $group
    incr groups
  }
  set regions 0
  foreach region [$block getRegions] {
    if {[string match sdp_* [$region getName]] && [llength [$region getGroups]] == 0} {
      odb::dbRegion_destroy $region
      incr regions
    }
  }
  puts "release: $groups sdp groups and $regions regions taken off, $cells cells keep their places"
  return $groups
}

# share of array cells on their planned sites, which -check turns into an
# error unless at least one cell is counted and every one is on its site
proc sdp::integrity {args} {
  variable orients
  set out ""
  set check 0
  while {[llength $args]} {
    set args [lassign $args option]
    if {$option eq "-out" && [llength $args]} {
      set args [lassign $args out]
    } elseif {$option eq "-check"} {
      set check 1
    } else {
      error "usage: sdp::integrity \[-out FILE\] \[-check\]"
    }
  }
  set lines {}
  set total 0
  set on_site 0
  set block [ord::get_db_block]
  foreach group [sdp::array_groups] {
    set count 0
    set good 0
    set released [lmap name [sdp::property_value $group sdp_left] {$block findInst $name}]
    foreach inst [concat [$group getInsts] $released] {
      if {$inst eq "NULL"} continue
      set site [sdp::property_value $inst sdp_site]
      if {$site eq ""} continue
      incr count
      lassign [$inst getLocation] x y
      if {"$x $y [dict get $orients [$inst getOrient]]" eq $site} {
        incr good
      }
    }
    set part -
    if {$count} {
      set part [format %.4f [expr {double($good) / $count}]]
    }
    lappend lines [format "%-12s %6d %6d %s" [$group getName] $count $good $part]
    incr total $count
    incr on_site $good
  }
  set share [expr {$total ? double($on_site) / $total : 0.0}]
  set text [format "%-12s %6s %6s %s\n" array cells on_site share]
  append text [join $lines \n] [expr {[llength $lines] ? "\n" : ""}]
  append text [format "%-12s %6d %6d %.4f\n" all $total $on_site $share]
  if {$out ne ""} {
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
  }
  puts -nonewline $text
  if {$check && $total == 0} {
    error "sdp::integrity: no array cell counted (0 cells, share [format %.6f $share])"
  }
  if {$check && $on_site < $total} {
    error "sdp::integrity: share [format %.6f $share] below 1 ($on_site of $total array cells on their planned sites)"
  }
  return [format %.6f $share]
}
