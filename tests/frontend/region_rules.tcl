source [file join [file dirname [info script]] prologue.tcl]

# padding that stops at a tap or another cell, and a cell between two array
# cells of a row that a guarded detailed placement leaves where it is
set case [check::env SDP_CASE]
check::begin region_rules_$case
set run [run_dir $case]
read_db [check::need_file [file join $run result.odb] "database after the run"]
set block [db::block]
set fraction [region::fraction [file join $run sdp.cfg]]
set spacing [[lindex [$block getRows] 0] getSpacing]
db::load_frontend

set group ""
foreach candidate [$block getGroups] {
  if {[string match sdp_* [$candidate getName]]} {
    set group $candidate
    break
  }
}
if {$group eq ""} {
  check::stop "no sdp group in the database after the run"
}

# a probe cell as the one cell of a kept array, left of a tap inside a row
# with two free sites between them, then further left with an inverter one
# site past it
set probe [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] region_probe]
set blocker [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] region_blocker]
set probe_width [[$probe getMaster] getWidth]
set height [[$probe getMaster] getHeight]
set reach [expr {$probe_width + 6 * $spacing}]
set tap ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  lassign [$inst getLocation] tap_x tap_y
  set stretch [list [expr {$tap_x - $reach}] $tap_y $tap_x [expr {$tap_y + $height}]]
  set on_row 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $tap_y && $row_x <= $tap_x - $reach
        && $row_x + [$row getSiteCount] * [$row getSpacing] > [[$inst getBBox] xMax]} {
      set on_row 1
      set orient [$row getOrient]
    }
  }
  if {!$on_row} continue
  set clear 1
  foreach other [$block getInsts] {
    set bbox [$other getBBox]
    if {[$other getPlacementStatus] ni {NONE UNPLACED}
        && [sites::overlap $stretch [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set tap $inst
    break
  }
}
if {$tap eq ""} {
  check::stop "test case: no tap with [expr {$reach / $spacing}] free sites on its left"
}
proc probe_boxes {probe x y orient} {
  $probe setOrient $orient
  $probe setLocation $x $y
  $probe setPlacementStatus PLACED
  set plan [dict create trials [dict create 1 [dict create arrays probe]] \
      arrays [dict create probe [dict create cells [list [list [$probe getName] $x $y N]]]]]
  return [dict get [sdp::array_boxes $plan 1 1.0] probe]
}
set x [expr {$tap_x - $probe_width - 2 * $spacing}]
check::equal [probe_boxes $probe $x $tap_y $orient] [list [list $x $tap_y $tap_x [expr {$tap_y + $height}]]] \
    "region box of a cell whose padding meets [ex::plain [$tap getName]]"
set x [expr {$tap_x - $reach}]
set stop [expr {$x + $probe_width + $spacing}]
$blocker setOrient $orient
$blocker setLocation $stop $tap_y
$blocker setPlacementStatus PLACED
check::equal [probe_boxes $probe $x $tap_y $orient] [list [list $x $tap_y $stop [expr {$tap_y + $height}]]] \
    "region box of a cell whose padding meets another cell"
odb::dbInst_destroy $probe
odb::dbInst_destroy $blocker

proc guarded_placement {when} {
  lassign [db::try sdp::guard_begin] outcome message
  if {$outcome ne "ok"} {
    check::stop "sdp::guard_begin $when: $message"
  }
  lassign [db::try detailed_placement] outcome message
  check::equal $outcome ok "detailed placement $when: $message"
  lassign [db::try sdp::guard_end] outcome message
  check::equal $outcome ok "sdp::guard_end $when: $message"
  if {[catch {check_placement -verbose} message]} {
    check::fail "check_placement $when: $message"
  }
}

# the other cells are legalized first, so that the second placement has
# only the new cell to consider
guarded_placement "of the run's result"
set members [$group getInsts]
set sites {}
foreach inst $members {
  dict set sites $inst [$inst getLocation]
}

# every other cell of the case is wider than such a gap, so the cell is a
# new inverter on no net
set mover [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] region_gap_cell]
set width [[$mover getMaster] getWidth]
set rows {}
foreach inst $members {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set found 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    set bbox [[lindex $left 1] getBBox]
    set from [expr {[$bbox xMax] + max(1, int(ceil($fraction * [$bbox getDX] / $spacing - 1e-9))) * $spacing}]
    if {$from + $width > [lindex $right 0]} continue
    set found 1
    set spot [list $from $y [expr {$from + $width}] [expr {$y + $height}]]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      set outline [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      if {$other ne $mover && [$other getPlacementStatus] ni {NONE UNPLACED} && [sites::overlap $spot $outline]} {
        set found 0
        break
      }
    }
    if {$found} break
  }
  if {$found} break
}
if {!$found} {
  check::stop "test case: no free gap between two array cells of a row that holds an INVx1"
}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $y} {
    $mover setOrient [$row getOrient]
  }
}
$mover setLocation $from $y
$mover setPlacementStatus PLACED
check::note "[ex::plain [$mover getName]] put between [ex::plain [[lindex $left 1] getName]]\
    and [ex::plain [[lindex $right 1] getName]] at $from $y"

guarded_placement "with a cell between array cells"
check::equal [$mover getLocation] [list $from $y] "location of the cell between array cells through detailed placement"
dict for {inst location} $sites {
  check::equal [$inst getLocation] $location "location of array cell [ex::plain [$inst getName]]"
}
check::finish
