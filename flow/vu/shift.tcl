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
  dict lappend row_at [lindex [$row getOrigin] 1] $row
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
# odb cannot take a box off a region (dbBox_destroy leaves a region's
# boundary in place), so each region that holds an array is made again with
# its moved boxes, and its groups again in it, under their old names, with
# their cells and their string properties (the buffers known at the tool's
# end, which the guard reads)
set regions {}
foreach group [$block getGroups] {
  if {[string match sdp_* [$group getName]] && [$group getRegion] ne "NULL" &&
      [lsearch -exact $regions [$group getRegion]] < 0} {
    lappend regions [$group getRegion]
  }
}
foreach region $regions {
  set boxes [lmap box [$region getBoundaries] {
    list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }]
  set region_name [$region getName]
  set region_type [$region getRegionType]
  set held {}
  foreach group [$region getGroups] {
    set members [$group getInsts]
    set properties {}
    foreach property [odb::dbProperty_getProperties $group] {
      if {[$property getType] != $::odb::dbProperty_STRING_PROP} {
        puts stderr "shift: group [$group getName] has property [$property getName] of type [$property getType], which is not carried over"
        exit 1
      }
      set name [$property getName]
      lappend properties $name [[odb::dbStringProperty_find $group $name] getValue]
    }
    lappend held [$group getName] $members $properties
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType $region_type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach {group_name members properties} $held {
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $group addInst $inst
    }
    foreach {name value} $properties {
      odb::dbStringProperty_create $group $name $value
    }
  }
}

foreach group [$block getGroups] {
  if {![string match sdp_* [$group getName]]} continue
  incr arrays
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set nx [expr {$x + $dx}]
    set ny [expr {$y + $dy}]
    set width [[$inst getMaster] getWidth]
    set orient [$inst getOrient]
    set mirrored [expr {$orient in {MY R180}}]
    # a macro splits a row into pieces at one height, so the cell's row is
    # the piece that holds it whole
    set row ""
    if {[dict exists $row_at $ny]} {
      foreach piece [dict get $row_at $ny] {
        lassign [$piece getOrigin] rx
        set rx1 [expr {$rx + [$piece getSiteCount] * $site_width}]
        if {$nx >= $rx && $nx + $width <= $rx1} {
          set row $piece
        }
      }
    }
    if {$row eq "" || [blocked $nx [expr {$nx + $width}] $ny]} {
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
