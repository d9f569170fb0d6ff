source [file join [file dirname [info script]] prologue.tcl]

# a kept array after repair has resized three of its cells and buffered a
# net. The run keeps half a cell's width as padding, so that one resized
# cell must move to a free run of its region while a wider one fits none.
set case [check::env SDP_CASE]
check::begin guard_array_$case
set dir [check::workdir guard_array_$case]
cases::load $case
set config [cases::config $case $dir {padding_fraction 0.5}]
db::load_frontend
lassign [db::try [list sdp::run -config $config -out [file join $dir out]]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set block [db::block]

proc property {inst key} {
  set found [odb::dbStringProperty_find $inst $key]
  return [expr {$found eq "NULL" || $found eq "" ? "" : [$found getValue]}]
}

# the array cells, by group
set arrays {}
foreach group [$block getGroups] {
  if {![string match sdp_* [$group getName]]} continue
  set members [$group getInsts]
  foreach inst $members {
    check::that {[property $inst sdp_master] eq [[$inst getMaster] getName]} \
        "[ex::plain [$inst getName]] lacks sdp_master or differs from its master"
    check::that {[property $inst sdp_site] ne ""} "[ex::plain [$inst getName]] lacks sdp_site"
    check::equal [$inst getPlacementStatus] PLACED "status of array cell [ex::plain [$inst getName]]"
  }
  dict set arrays [$group getName] $members
  set region [$group getRegion]
  if {[check::that {$region ne "NULL" && $region ne ""} "group [$group getName] has no region"]} {
    check::equal [$region getRegionType] INCLUSIVE "type of region [$region getName]"
  }
}
if {[dict size $arrays] == 0} {
  check::stop "no sdp group in the database after the run"
}

# masters of the same family, narrowest first
proc family {master} {
  if {![regexp {^(.*x)p?\d+(?:p\d+)?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem tail]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $stem $name] == 0 && [string match *$tail $name]
          && [regexp {^p?\d+(p\d+)?$} [string range $name [string length $stem] end-[string length $tail]]]} {
        lappend found [list [$other getWidth] $name $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

proc wider {master} {
  foreach other [family $master] {
    if {[$other getWidth] > [$master getWidth]} {
      return $other
    }
  }
  return ""
}

# room from the left edge of INST to the next grouped cell or the end of its box
proc room {inst boxes} {
  lassign [$inst getLocation] x y
  set end ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $y && $y < $y1 && $x0 <= $x && $x < $x1} {
      set end $x1
    }
  }
  if {$end eq ""} {
    return 0
  }
  foreach other [[$inst getGroup] getInsts] {
    lassign [$other getLocation] other_x other_y
    if {$other_y == $y && $other_x > $x && $other_x < $end} {
      set end $other_x
    }
  }
  return [expr {$end - $x}]
}

proc in_group {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" || $group eq "" ? "" : [$group getName]}]
}

# unresized cells locked, the resized ones free
proc check_locks {arrays free when} {
  set locked {}
  dict for {name members} $arrays {
    foreach inst $members {
      if {$inst in $free} {
        check::equal [$inst getPlacementStatus] PLACED "status of resized [ex::plain [$inst getName]] $when"
      } else {
        check::equal [$inst getPlacementStatus] LOCKED "status of unresized [ex::plain [$inst getName]] $when"
        dict set locked [$inst getName] [$inst getLocation]
      }
    }
  }
  return $locked
}

proc check_unlocked {locked when} {
  dict for {name location} $locked {
    check::equal [[db::inst $name] getPlacementStatus] PLACED "status of [ex::plain $name] $when"
  }
}

proc guard {command} {
  lassign [db::try $command] outcome message
  if {$outcome ne "ok"} {
    check::stop "$command failed: $message"
  }
}

proc placement_is_legal {when} {
  if {[catch {check_placement -verbose} message]} {
    check::fail "check_placement $when: $message"
  }
}

set group_name [lindex [dict keys $arrays] 0]
set group [$block findGroup $group_name]
set members [dict get $arrays $group_name]
set boxes [lmap box [[$group getRegion] getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

# one cell one size up, where its own run holds it; one resized past its
# own run but not past the longest free run; one at the widest size of its
# family, which no run holds; a buffer on a fourth cell's net
set longest [tcl::mathfunc::max 0 {*}[lmap run [region::free_runs $boxes] {expr {[lindex $run 2] - [lindex $run 1]}}]]
lassign {} resized moved swollen buffered
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
  if {[ex::is_flop $inst]} continue
  set master [$inst getMaster]
  set room [room $inst $boxes]
  if {$resized eq ""} {
    set bigger [wider $master]
    if {$bigger ne "" && [$bigger getWidth] <= $room} {
      set resized $inst
      set resized_master $bigger
      continue
    }
  }
  if {$moved eq ""} {
    foreach other [family $master] {
      if {[$other getWidth] > $room && [$other getWidth] <= $longest} {
        set moved $inst
        set moved_master $other
        break
      }
    }
    if {$moved ne ""} continue
  }
  if {$swollen eq ""} {
    set widest [lindex [family $master] end]
    if {$widest ne "" && [$widest getWidth] > max($room, $longest)} {
      set swollen $inst
      set swollen_master $widest
      continue
    }
  }
  if {$buffered eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set buffered $iterm
      }
    }
  }
}
if {$resized eq "" || $moved eq "" || $swollen eq "" || $buffered eq ""} {
  check::stop "test case: $group_name lacks a cell to resize within its run, past it, past every run or a net to buffer"
}
set moved_place [$moved getLocation]
set swollen_place [list {*}[$swollen getLocation] [$swollen getOrient]]
foreach {inst master} [list $resized $resized_master $moved $moved_master $swollen $swollen_master] {
  check::note "resized [ex::plain [$inst getName]] from [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
}

set net [$buffered getNet]
set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set new_net [odb::dbNet_create $block guard_test_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] guard_test_buffer]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $new_net
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $new_net
set buffer_location [[$buffered getInst] getLocation]
$buffer setLocation {*}$buffer_location
$buffer setPlacementStatus PLACED
check::note "buffered [ex::plain [$net getName]]"

# the resized cells that fit and the buffer take runs of the tool's
# inclusive region, the one that outgrew its own run on a free run; the
# one that fits nowhere leaves the group, so that detailed placement moves
# it out instead of stopping
guard sdp::guard_begin
set free [list $resized $moved $swollen]
set locked [check_locks $arrays $free "inside the guard"]
check::equal [in_group $resized] $group_name "group of the cell resized within its run"
check::equal [in_group $moved] $group_name "group of the cell resized past its own run"
check::equal [in_group $swollen] "" "group of the cell resized past every run"
check::equal [in_group $buffer] $group_name "group of the new buffer inside an inclusive region"
check::that {[$moved getLocation] ne $moved_place && [region::inside $moved $boxes]} \
    "the cell resized past its own run is at [$moved getLocation], unmoved or off its region"
region::check_apart $moved $group "inside the guard the cell resized past its own run"

lassign [db::try detailed_placement] outcome message
if {$outcome ne "ok"} {
  check::stop "detailed placement inside the guard: $message"
}
dict for {name location} $locked {
  check::equal [[db::inst $name] getLocation] $location "location of locked [ex::plain $name] through detailed placement"
}
guard sdp::guard_end
check_unlocked $locked "after the guard"
check::equal [in_group $buffer] $group_name "group of the new buffer after the guard"
foreach inst [list $resized $moved $buffer] {
  check::that {[region::inside $inst $boxes]} "[ex::plain [$inst getName]] of $group_name outside its region"
}
check::that {![region::overlaps $swollen $boxes]} "the released cell [ex::plain [$swollen getName]] still on its region"
placement_is_legal "after the guarded detailed placement"

# the released cell still counts against integrity, and it moved
set table [file join $dir integrity.txt]
lassign [db::try [list sdp::integrity -out $table]] outcome share
set counted ""
if {$outcome eq "ok" && [file isfile $table]} {
  regexp -line "^$group_name\\s+(\\d+)" [check::read_text $table] -> counted
}
check::equal $counted [llength $members] "array cells that sdp::integrity counts in $group_name"
check::that {[list {*}[$swollen getLocation] [$swollen getOrient]] ne $swollen_place} \
    "the released cell [ex::plain [$swollen getName]] kept its site"

# a fence adopts the buffer too
$group removeInst $buffer
$buffer setLocation {*}$buffer_location
check::equal [in_group $buffer] "" "test case: group of the buffer taken out of $group_name"
set region [$group getRegion]
$region setRegionType EXCLUSIVE
check::equal [$region getRegionType] EXCLUSIVE "test case: type of region [$region getName] after setRegionType"
guard sdp::guard_begin
set locked [check_locks $arrays $free "inside the guard with a fence"]
check::equal [in_group $buffer] $group_name "group of the new buffer beside the fence"
guard sdp::guard_end
check_unlocked $locked "after the guard with a fence"
check::finish
