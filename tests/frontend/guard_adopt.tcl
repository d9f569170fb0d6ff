source [file join [file dirname [info script]] prologue.tcl]

# a repair buffer on an array net inside the array's inclusive region
set case [check::env SDP_CASE]
set layout [check::env SDP_GUARD_REGION]
if {$layout ni {room full parts}} {
  check::stop "SDP_GUARD_REGION is $layout, expected room, full or parts"
}
check::begin guard_adopt_${layout}_$case
read_db [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
set block [db::block]

set group ""
foreach candidate [$block getGroups] {
  if {[string match sdp_* [$candidate getName]] && [$candidate getRegion] ne "NULL"} {
    set group $candidate
    break
  }
}
if {$group eq ""} {
  check::stop "no sdp group with a region in the database after the run"
}
set region [$group getRegion]
check::equal [$region getRegionType] INCLUSIVE "type of region [$region getName]"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc box_list {region} {
  return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc inside {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc overlaps {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# free runs of sites inside BOXES as {row x0 x1}; only grouped, fixed and
# locked cells and hard blockages take sites, since detailed placement moves
# every other cell out of a region
proc free_runs {boxes} {
  set block [db::block]
  set taken {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} continue
    if {[$inst getGroup] eq "NULL" && $status in {PLACED SUGGESTED}} continue
    if {[overlaps $inst $boxes]} {
      set bbox [$inst getBBox]
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }

  set runs {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin y
    set spacing [$row getSpacing]
    set top [expr {$y + [[$row getSite] getHeight]}]
    set row_taken [lmap box $taken {
      expr {[lindex $box 1] < $top && [lindex $box 3] > $y ? $box : [continue]}
    }]
    set open {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $top > $y1} continue
      set first [expr {max(0, ($x0 - $origin + $spacing - 1) / $spacing)}]
      set end [expr {min([$row getSiteCount], ($x1 - $origin) / $spacing)}]
      for {set site $first} {$site < $end} {incr site} {
        set left [expr {$origin + $site * $spacing}]
        set right [expr {$left + $spacing}]
        set used 0
        foreach cell $row_taken {
          if {$left < [lindex $cell 2] && $right > [lindex $cell 0]} {
            set used 1
            break
          }
        }
        if {!$used} {
          dict set open $site 1
        }
      }
    }
    set start ""
    foreach site [lsort -integer [dict keys $open]] {
      if {$start eq "" || $site != $last + 1} {
        if {$start ne ""} {
          lappend runs [list $row [expr {$origin + $start * $spacing}] [expr {$origin + ($last + 1) * $spacing}]]
        }
        set start $site
      }
      set last $site
    }
    if {$start ne ""} {
      lappend runs [list $row [expr {$origin + $start * $spacing}] [expr {$origin + ($last + 1) * $spacing}]]
    }
  }
  return $runs
}

# locked cells of the group that leave every free run shorter than WIDTH
proc fill_runs {group boxes width} {
  set masters {}
  foreach name {INVx1_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      check::stop "test case: no master $name"
    }
    lappend masters $master
  }
  set count 0
  foreach run [free_runs $boxes] {
    lassign $run row x0 x1
    set spacing [$row getSpacing]
    set sites [expr {($x1 - $x0) / $spacing}]
    if {$sites < $width} continue
    set fill [expr {$sites - $width + 1}]
    set x $x0
    while {$fill > 0} {
      set chosen ""
      foreach master [lreverse $masters] {
        set size [expr {[$master getWidth] / $spacing}]
        if {$size == $fill || ($size < $fill && $fill - $size >= 3)} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        set chosen [lindex $masters 0]
      }
      set inst [odb::dbInst_create [db::block] $chosen guard_fill_$count]
      incr count
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus PLACED
      $group addInst $inst
      odb::dbStringProperty_create $inst sdp_master [$chosen getName]
      incr x [$chosen getWidth]
      incr fill [expr {-[$chosen getWidth] / $spacing}]
    }
  }
  return $count
}

proc in_group {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" || $group eq "" ? "" : [$group getName]}]
}

# a buffer on the output net of an array cell, on that cell
set driver ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$group getInsts]] {
  if {[ex::is_flop $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set driver $iterm
      break
    }
  }
  if {$driver ne ""} break
}
if {$driver eq ""} {
  check::stop "test case: no array cell drives a net"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [$driver getNet]
set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set new_net [odb::dbNet_create $block guard_test_net]
set buffer [odb::dbInst_create $block $buffer_master guard_test_buffer]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $new_net
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $new_net
$buffer setLocation {*}[[$driver getInst] getLocation]
$buffer setPlacementStatus PLACED
set width [expr {[$buffer_master getWidth] / [[lindex [$block getRows] 0] getSpacing]}]
check::note "buffered [ex::plain [$net getName]] of [ex::plain [[$driver getInst] getName]], $width sites"
check::that {[overlaps $buffer [box_list $region]]} "test case: the buffer lies outside region [$region getName]"

# the region's layout
set boxes [box_list $region]
switch $layout {
  full {
    check::note "[fill_runs $group $boxes $width] cells fill region [$region getName]"
  }
  parts {
    check::note "[fill_runs $group $boxes $width] cells fill the first box of region [$region getName]"
    set first_box [lindex $boxes 0]
    lassign $first_box x0 y0 x1 y1
    set extra [list $x1 $y0 [expr {$x1 + 4 * $width * [[lindex [$block getRows] 0] getSpacing]}] [expr {$y0 + 3 * $row_height}]]
    odb::dbBox_create $region {*}$extra
    set boxes [box_list $region]
    check::equal [lsort $boxes] [lsort [list $first_box $extra]] "test case: boxes of region [$region getName]"
  }
}
set runs [free_runs $boxes]
set free 0
set longest 0
foreach run $runs {
  lassign $run row x0 x1
  set sites [expr {($x1 - $x0) / [$row getSpacing]}]
  incr free $sites
  set longest [expr {max($longest, $sites)}]
}
check::note "region [$region getName]: $free free sites, longest run $longest"
if {$layout eq "full"} {
  check::that {$free >= $width && $longest < $width} \
      "test case: a full region has at least $width free sites in runs shorter than $width, got $free and $longest"
} else {
  check::that {$longest >= $width} "test case: no run of $width free sites in region [$region getName]"
}
if {$layout eq "parts"} {
  set first_runs [free_runs [list $first_box]]
  check::that {[tcl::mathfunc::max 0 {*}[lmap run $first_runs {
    expr {([lindex $run 2] - [lindex $run 1]) / [[lindex $run 0] getSpacing]}
  }]] < $width} "test case: the first box still holds the buffer"
}

# guard, detailed placement, guard
db::load_frontend
lassign [db::try sdp::guard_begin] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::guard_begin failed: $message"
}
set expected [expr {$layout eq "full" ? "" : [$group getName]}]
check::equal [in_group $buffer] $expected "group of the buffer inside the guard"
set locked {}
foreach inst [$group getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    dict set locked [$inst getName] [$inst getLocation]
  }
}
check::that {[dict size $locked] > 0} "no cell of [$group getName] locked inside the guard"

lassign [db::try detailed_placement] outcome message
if {$outcome ne "ok"} {
  check::fail "detailed placement inside the guard: $message"
}
lassign [db::try sdp::guard_end] outcome message
check::equal $outcome ok "sdp::guard_end: $message"

# legal, with the buffer inside the region only when it joined the group
dict for {name location} $locked {
  check::equal [[db::inst $name] getLocation] $location "location of locked [ex::plain $name]"
}
foreach inst [$group getInsts] {
  check::that {[inside $inst $boxes]} "[ex::plain [$inst getName]] of [$group getName] outside its region"
}
check::equal [in_group $buffer] $expected "group of the buffer after detailed placement"
switch $layout {
  room {
    check::that {[inside $buffer $boxes]} "the adopted buffer outside region [$region getName]"
  }
  parts {
    check::that {[inside $buffer [list $extra]]} "the adopted buffer outside the second box"
  }
  full {
    check::that {![overlaps $buffer $boxes]} "the buffer left in the full region"
  }
}
lassign [$buffer getLocation] x y
check::note "buffer at $x $y [$buffer getOrient]"
lassign [db::try {check_placement -verbose}] outcome message
check::equal $outcome ok "check_placement after the guarded detailed placement: $message"
check::finish
