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

proc box_list {region} {
  return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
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
  foreach run [region::free_runs $boxes] {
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

proc longest_run {boxes} {
  return [tcl::mathfunc::max 0 {*}[lmap run [region::free_runs $boxes] {
    expr {([lindex $run 2] - [lindex $run 1]) / [[lindex $run 0] getSpacing]}
  }]]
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
check::that {[region::overlaps $buffer [box_list $region]]} "test case: the buffer lies outside region [$region getName]"

# the region's layout
set boxes [box_list $region]
switch $layout {
  full {
    check::note "[fill_runs $group $boxes $width] cells fill region [$region getName]"
  }
  parts {
    # every box is filled but the free one furthest from the buffer, which
    # the guard must then find
    lassign [$buffer getLocation] buffer_x buffer_y
    set spare ""
    set spare_distance -1
    foreach box $boxes {
      lassign $box x0 y0
      set distance [expr {abs($x0 - $buffer_x) + abs($y0 - $buffer_y)}]
      if {$distance > $spare_distance && ![region::overlaps $buffer [list $box]] && [longest_run [list $box]] >= $width} {
        set spare $box
        set spare_distance $distance
      }
    }
    if {$spare eq ""} {
      check::stop "test case: no box of region [$region getName] away from the buffer holds it"
    }
    set filled [lmap box $boxes {expr {$box eq $spare ? [continue] : $box}}]
    check::note "[fill_runs $group $filled $width] cells fill region [$region getName] but box {$spare}"
  }
}
set free 0
foreach run [region::free_runs $boxes] {
  lassign $run row x0 x1
  incr free [expr {($x1 - $x0) / [$row getSpacing]}]
}
set longest [longest_run $boxes]
check::note "region [$region getName]: $free free sites, longest run $longest"
if {$layout eq "full"} {
  check::that {$free >= $width && $longest < $width} \
      "test case: a full region has at least $width free sites in runs shorter than $width, got $free and $longest"
} else {
  check::that {$longest >= $width} "test case: no run of $width free sites in region [$region getName]"
}
if {$layout eq "parts"} {
  check::that {[longest_run $filled] < $width} "test case: a filled box still holds the buffer"
}

# guard, detailed placement, guard
db::load_frontend
lassign [db::try sdp::guard_begin] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::guard_begin failed: $message"
}
set expected [expr {$layout eq "full" ? "" : [$group getName]}]
check::equal [in_group $buffer] $expected "group of the buffer inside the guard"
if {$layout ne "full"} {
  set target [expr {$layout eq "parts" ? [list $spare] : $boxes}]
  check::that {[region::inside $buffer $target]} "the adopted buffer at [$buffer getLocation] is off its free run inside the guard"
  region::check_apart $buffer $group "inside the guard the adopted buffer"
}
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
  check::that {[region::inside $inst $boxes]} "[ex::plain [$inst getName]] of [$group getName] outside its region"
}
check::equal [in_group $buffer] $expected "group of the buffer after detailed placement"
switch $layout {
  room {
    check::that {[region::inside $buffer $boxes]} "the adopted buffer outside region [$region getName]"
  }
  parts {
    check::that {[region::inside $buffer [list $spare]]} "the adopted buffer outside the free box {$spare}"
  }
  full {
    check::that {![region::overlaps $buffer $boxes]} "the buffer left in the full region"
  }
}
lassign [$buffer getLocation] x y
check::note "buffer at $x $y [$buffer getOrient]"
lassign [db::try {check_placement -verbose}] outcome message
check::equal $outcome ok "check_placement after the guarded detailed placement: $message"
check::finish
