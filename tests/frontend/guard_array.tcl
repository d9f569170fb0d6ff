source [file join [file dirname [info script]] prologue.tcl]

# a kept array after repair has resized one of its cells and buffered a net
set case [check::env SDP_CASE]
check::begin guard_array_$case
set dir [check::workdir guard_array_$case]
read_db [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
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

# a wider master of the same family for one cell, a buffer on another's net
proc wider {master} {
  if {![regexp {^(.*x)p?\d+(?:p\d+)?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem tail]} {
    return ""
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $stem $name] == 0 && [string match *$tail $name]
          && [regexp {^p?\d+(p\d+)?$} [string range $name [string length $stem] end-[string length $tail]]]
          && [$other getWidth] > [$master getWidth]} {
        return $other
      }
    }
  }
  return ""
}
set resized ""
set buffered ""
set group_name ""
dict for {name members} $arrays {
  foreach inst $members {
    if {[ex::is_flop $inst]} continue
    if {$resized eq ""} {
      set bigger [wider [$inst getMaster]]
      if {$bigger ne ""} {
        set resized $inst
        set group_name $name
        continue
      }
    }
    if {$resized ne "" && $buffered eq "" && $name eq $group_name} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set buffered $iterm
        }
      }
    }
  }
  if {$buffered ne ""} break
  set resized ""
}
if {$resized eq "" || $buffered eq ""} {
  check::stop "test case: no array with a cell to resize and a net to buffer"
}
set old_master [[$resized getMaster] getName]
$resized swapMaster [wider [$resized getMaster]]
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
check::note "resized [ex::plain [$resized getName]] from $old_master, buffered [ex::plain [$net getName]]"

proc in_group {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" || $group eq "" ? "" : [$group getName]}]
}

# unresized cells locked, the resized one free
proc check_locks {arrays resized when} {
  set locked {}
  dict for {name members} $arrays {
    foreach inst $members {
      if {$inst eq $resized} {
        check::equal [$inst getPlacementStatus] PLACED "status of the resized cell $when"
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

# the tool's inclusive region has room, so it adopts the buffer on its array cell
db::load_frontend
guard sdp::guard_begin
set locked [check_locks $arrays $resized "inside the guard"]
check::equal [in_group $buffer] $group_name "group of the new buffer inside an inclusive region"

detailed_placement
dict for {name location} $locked {
  check::equal [[db::inst $name] getLocation] $location "location of locked [ex::plain $name] through detailed placement"
}
guard sdp::guard_end
check_unlocked $locked "after the guard"
check::equal [in_group $buffer] $group_name "group of the new buffer after the guard"
set region [[[db::block] findGroup $group_name] getRegion]
set bbox [$buffer getBBox]
check::that {[llength [lmap box [$region getBoundaries] {
  expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax] ? $box : [continue]}
}]] > 0} "the adopted buffer outside region [$region getName]"
if {[catch {check_placement} message]} {
  check::fail "placement after the guarded detailed placement: $message"
}

# a fence adopts the buffer too
[[db::block] findGroup $group_name] removeInst $buffer
$buffer setLocation {*}$buffer_location
check::equal [in_group $buffer] "" "test case: group of the buffer taken out of $group_name"
$region setRegionType EXCLUSIVE
check::equal [$region getRegionType] EXCLUSIVE "test case: type of region [$region getName] after setRegionType"
guard sdp::guard_begin
set locked [check_locks $arrays $resized "inside the guard with a fence"]
check::equal [in_group $buffer] $group_name "group of the new buffer beside the fence"
guard sdp::guard_end
check_unlocked $locked "after the guard with a fence"
check::finish
