# openroad -exit flow/vu/shift.tcl, with SHIFT_IN, SHIFT_OUT, SHIFT_SITES and
# SHIFT_ROWS set: moves every array of the tool as a whole by whole sites and
# rows, for the scatter runs. Regions and planned sites move with the cells.
foreach name {SHIFT_IN SHIFT_OUT SHIFT_SITES SHIFT_ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "shift: $name is not set"
    exit 1
  }
}
set sites $::env(SHIFT_SITES)
set rows $::env(SHIFT_ROWS)
if {![string is integer -strict $sites] || ![string is integer -strict $rows]} {
  puts stderr "shift: SHIFT_SITES and SHIFT_ROWS must be whole numbers"
  exit 1
}
read_db $::env(SHIFT_IN)
set block [ord::get_db_block]

# rows by their y, and the fixed cells of each row
set row_at {}
foreach row [$block getRows] {
  dict set row_at [lindex [$row getOrigin] 1] $row
}
set first [lindex [$block getRows] 0]
set site_width [[$first getSite] getWidth]
set row_height [[$first getSite] getHeight]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed $y [list [$box xMin] [$box xMax]]
  }
}

proc blocked {x0 x1 y} {
  if {![dict exists $::fixed $y]} {
    return 0
  }
  foreach span [dict get $::fixed $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

# a cell that would leave the rows or meet a fixed cell is released: its
# planned master is cleared, so the guard leaves it to the legalizer
set dx [expr {$sites * $site_width}]
set dy [expr {$rows * $row_height}]
set arrays 0
set moved 0
set released 0
foreach group [$block getGroups] {
  if {![string match sdp_* [$group getName]]} continue
  incr arrays
  set region [$group getRegion]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      set x0 [expr {[$box xMin] + $dx}]
      set y0 [expr {[$box yMin] + $dy}]
      set x1 [expr {[$box xMax] + $dx}]
      set y1 [expr {[$box yMax] + $dy}]
      odb::dbBox_destroy $box
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
  }
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set nx [expr {$x + $dx}]
    set ny [expr {$y + $dy}]
    set width [[$inst getMaster] getWidth]
    set orient [$inst getOrient]
    set mirrored [expr {$orient in {MY R180}}]
    if {![dict exists $row_at $ny]} {
      set row ""
    } else {
      set row [dict get $row_at $ny]
      lassign [$row getOrigin] rx
      set rx1 [expr {$rx + [$row getSiteCount] * $site_width}]
    }
    if {$row eq "" || $nx < $rx || $nx + $width > $rx1 || [blocked $nx [expr {$nx + $width}] $ny]} {
      set property [odb::dbStringProperty_find $inst sdp_master]
      if {$property ne "NULL"} {
        $property setValue ""
      }
      incr released
      continue
    }
    if {[$row getOrient] eq "R0"} {
      set orient [expr {$mirrored ? "MY" : "R0"}]
    } else {
      set orient [expr {$mirrored ? "R180" : "MX"}]
    }
    $inst setOrient $orient
    $inst setLocation $nx $ny
    set property [odb::dbStringProperty_find $inst sdp_site]
    if {$property ne "NULL"} {
      $property setValue "$nx $ny [dict get {R0 N MX FS MY FN R180 S} $orient]"
    }
    incr moved
  }
}
if {$arrays == 0} {
  puts stderr "shift: no array of the tool in $::env(SHIFT_IN)"
  exit 1
}
write_db $::env(SHIFT_OUT)
puts "shift: $arrays arrays by $sites sites and $rows rows, $moved cells moved, $released released"
exit 0
