source [file join [file dirname [info script]] prologue.tcl]

# the run's result with its arrays moved by the scatter script, one site east
# and one row north, each in a child session
set case [check::env SDP_CASE]
check::begin shift_regions_$case
set dir [check::workdir shift_regions_$case]
set start [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
if {[info exists env(SDP_SHIFT_SCRIPT)] && $env(SDP_SHIFT_SCRIPT) ne ""} {
  set script $env(SDP_SHIFT_SCRIPT)
} else {
  set script [file join [check::env SDP_REPO] flow vu shift.tcl]
}
check::need_file $script "shift script"
read_db $start
set block [db::block]

set sites [lsort -unique [lmap row [$block getRows] {[$row getSite] getName}]]
if {[llength $sites] != 1} {
  check::stop "test case: rows of [llength $sites] sites ($sites), expected one"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed [db::box [$inst getBBox]]
  }
}

# groups, regions and members as the run left them
proc arrays {block} {
  set state {}
  foreach group [$block getGroups] {
    if {![string match sdp_* [$group getName]]} continue
    set region [$group getRegion]
    if {$region eq "NULL" || $region eq ""} {
      set region_name -
      set region_type -
      set boxes {}
    } else {
      set region_name [$region getName]
      set region_type [$region getRegionType]
      set boxes [lmap box [$region getBoundaries] {db::box $box}]
    }
    set properties {}
    foreach property [odb::dbProperty_getProperties $group] {
      set name [$property getName]
      if {[$property getType] == $::odb::dbProperty_STRING_PROP} {
        lappend properties [list $name [[odb::dbStringProperty_find $group $name] getValue]]
      } else {
        lappend properties [list $name "type [$property getType]"]
      }
    }
    dict set state [$group getName] [dict create region $region_name type $region_type \
        boxes $boxes members [lsort [lmap inst [$group getInsts] {$inst getName}]] \
        properties [lsort -index 0 $properties]]
  }
  return $state
}

set before [arrays $block]
if {[dict size $before] == 0} {
  check::stop "no sdp group in the database after the run"
}
set members {}
foreach {name state} $before {
  lappend members {*}[dict get $state members]
}
set members [lsort $members]
check::note "[dict size $before] arrays, [llength $members] cells, [llength [$block getRegions]] regions"

proc property {object key} {
  set property [odb::dbStringProperty_find $object $key]
  if {$property eq "NULL" || $property eq ""} {
    return -
  }
  return [$property getValue]
}

proc inside {inst boxes} {
  lassign [db::box [$inst getBBox]] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# a cell at X Y lies on a row and clear of every fixed cell
proc fits {inst x y} {
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set y1 [expr {$y + [[$inst getMaster] getHeight]}]
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set on_row 0
  foreach span [dict get $::row_spans $y] {
    if {$x >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::fixed {
    lassign $box fx0 fy0 fx1 fy1
    if {$x < $fx1 && $fx0 < $x1 && $y < $fy1 && $fy0 < $y1} {
      return 0
    }
  }
  return 1
}

# shift.tcl in a child session; its output against the start
proc shift_arrays {label sites rows} {
  global dir start script block before row_orient site_width row_height members
  set out [file join $dir $label.odb]
  set log [file join $dir $label.log]
  set ::env(SHIFT_IN) $start
  set ::env(SHIFT_OUT) $out
  set ::env(SHIFT_SITES) $sites
  set ::env(SHIFT_ROWS) $rows
  set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]
  set said ""
  if {[file isfile $log]} {
    set said [join [regexp -all -inline -line {^shift: .*$} [check::read_text $log]] {, }]
  }
  if {$failed || ![file isfile $out]} {
    check::fail "$label: shift by $sites sites and $rows rows failed: $message, '$said' (see $log)"
    return
  }
  check::note "$label: $said"
  set shifted [odb::dbDatabase_create]
  odb::read_db $shifted $out
  set moved_block [[$shifted getChip] getBlock]
  set dx [expr {$sites * $site_width}]
  set dy [expr {$rows * $row_height}]

  set after [arrays $moved_block]
  check::same_set [dict keys $after] [dict keys $before] "$label: sdp groups"
  set moved 0
  set released 0
  foreach {name state} $before {
    if {![dict exists $after $name]} continue
    set now [dict get $after $name]
    set region [dict get $state region]

    # region boxes
    check::equal [dict get $now region] $region "$label: region of $name"
    check::equal [dict get $now type] [dict get $state type] "$label: type of region $region"
    set want [lmap box [dict get $state boxes] {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }]
    set got [lmap box [dict get $now boxes] {list {*}$box}]
    check::equal [llength $got] [llength $want] "$label: boxes of region $region"
    set stale {}
    foreach box $got {
      if {[lsearch -exact $want $box] < 0 && [lsearch -exact [dict get $state boxes] [join $box]] >= 0} {
        lappend stale $box
      }
    }
    check::equal [llength $stale] 0 "$label: boxes of region $region left at their old place (first [lindex $stale 0])"
    check::same_set $got $want "$label: boxes of region $region against the start's moved by ($dx, $dy)"

    # members and properties
    check::same_set [dict get $now members] [dict get $state members] "$label: member cells of $name"
    check::equal [dict get $now properties] [dict get $state properties] "$label: properties of $name"

    # a cell that fits is moved onto its region, any other is left where it
    # was and released
    set kept_back {}
    foreach cell [dict get $state members] {
      set old [$block findInst $cell]
      set inst [$moved_block findInst $cell]
      if {$inst eq "NULL" || $inst eq ""} {
        check::fail "$label: [ex::plain $cell] missing"
        continue
      }
      lassign [$old getLocation] x y
      lassign [$inst getLocation] nx ny
      set fit [fits $old [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$nx == $x + $dx && $ny == $y + $dy} {
        incr moved
        check::that {$fit} "$label: [ex::plain $cell] moved to $nx $ny, off the rows or onto a fixed cell"
        set orient [db::orient $inst]
        if {$region ne "-"} {
          check::that {[inside $inst $got]} "$label: [ex::plain $cell] at $nx $ny outside every box of $region"
        }
        check::equal [property $inst sdp_site] "$nx $ny $orient" "$label: sdp_site of [ex::plain $cell]"
        check::that {[dict exists $row_orient $ny] &&
            $orient in [dict get {R0 {N FN} MX {FS S}} [dict get $row_orient $ny]]} "$label: [ex::plain $cell] at y $ny in orientation $orient, which its row does not take"
      } elseif {$nx == $x && $ny == $y} {
        incr released
        if {$fit} {
          lappend kept_back [ex::plain $cell]
        }
        check::equal [property $inst sdp_master] "" "$label: sdp_master of [ex::plain $cell], left at $x $y"
      } else {
        check::fail "$label: [ex::plain $cell] moved from $x $y to $nx $ny, by neither ($dx, $dy) nor nothing"
      }
    }
    check::equal [llength $kept_back] 0 "$label: cells of $name left in place that fit on a row when moved (first [lrange $kept_back 0 2])"
  }
  check::note "$label: $moved cells moved, $released released"
  check::that {$moved > 0} "$label: no array cell moved, so the regions were checked against no cell"

  # every other cell stays put
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $members [$inst getName]] >= 0} continue
    set other [$moved_block findInst [$inst getName]]
    if {$other eq "NULL" || $other eq ""} {
      check::fail "$label: [ex::plain [$inst getName]] missing"
    } elseif {[$other getLocation] ne [$inst getLocation]} {
      check::fail "$label: [ex::plain [$inst getName]] outside the arrays moved from [$inst getLocation] to [$other getLocation]"
    }
  }
  odb::dbDatabase_destroy $shifted
}

shift_arrays east 1 0

# north only with a row above the highest array cell
set top [tcl::mathfunc::max {*}[lmap cell $members {lindex [[$block findInst $cell] getLocation] 1}]]
if {[dict exists $row_orient [expr {$top + $row_height}]]} {
  shift_arrays north 0 1
} else {
  check::note "no row above y $top, so the arrays are not moved north"
}
check::finish
