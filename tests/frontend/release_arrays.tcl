source [file join [file dirname [info script]] prologue.tcl]

# the run's result with the four lowest rows and their taps left out, as in
# guard_core_edge, so that the lowest row lies above the core's lower edge
set case [check::env SDP_CASE]
check::begin release_arrays_$case
set dir [check::workdir release_arrays_$case]
set repo [check::env SDP_REPO]
read_db [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
set block [db::block]

proc core {} {
  return [db::box [[db::block] getCoreArea]]
}

# every cell's place, status, master and array properties
proc placements {} {
  set lines {}
  foreach inst [[db::block] getInsts] {
    lassign [$inst getLocation] x y
    set line [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]]
    foreach key {sdp_master sdp_site} {
      set property [odb::dbStringProperty_find $inst $key]
      if {$property eq "NULL" || $property eq ""} {
        lappend line $key=-
      } else {
        lappend line $key=[$property getValue]
      }
    }
    lappend lines $line
  }
  return [lsort $lines]
}

# groups with their regions and members, regions with their boxes and groups
proc arrangement {} {
  set lines {}
  foreach group [[db::block] getGroups] {
    set region [$group getRegion]
    set region_name [expr {$region eq "NULL" || $region eq "" ? "-" : [$region getName]}]
    lappend lines [list group [$group getName] $region_name \
        [lsort [lmap inst [$group getInsts] {$inst getName}]]]
  }
  foreach region [[db::block] getRegions] {
    lappend lines [list region [$region getName] [$region getRegionType] \
        [lsort [lmap box [$region getBoundaries] {db::box $box}]] \
        [lsort [lmap group [$region getGroups] {$group getName}]]]
  }
  return [lsort $lines]
}

proc sdp_groups {} {
  return [lmap group [[db::block] getGroups] {
    expr {[string match sdp_* [$group getName]] ? [$group getName] : [continue]}
  }]
}

# four rows keep the lowest row's orientation, and only taps lie on them
set start_core [core]
lassign $start_core core_x0 core_y0 core_x1 core_y1
set row_box [[lindex [$block getRows] 0] getBBox]
set height [expr {[$row_box yMax] - [$row_box yMin]}]
set cut [cut_lowest_rows 4]
check::equal [core] $start_core "test case: core after the cut"

# guarded detailed placement
set env(VU_GUARD) [file join $repo tcl sdp.tcl]
source [check::need_file [file join $repo flow vu hooks guard.tcl] "guard hook"]
if {[info commands ::vu_stock_check_placement] eq ""} {
  check::stop "the guard hook leaves check_placement unwrapped"
}
lassign [db::try detailed_placement] outcome message
if {$outcome ne "ok"} {
  check::stop "detailed placement with the hook: $message"
}
lassign [db::try {check_placement -verbose}] outcome message
check::equal $outcome ok "test case: check_placement with the hook: $message"

# the stock check still meets the region fault while the groups are on
lassign [db::try {::vu_stock_check_placement -verbose}] outcome message
check::note "stock check_placement with the groups: $outcome $message"
check::equal $outcome error "test case: stock check_placement with the sdp groups on"
check::that {[string match *DPL-0033* $message] || [string match -nocase *range* $message]} \
    "test case: stock check_placement failed with '$message', not DPL-0033 or a range error"

# other groups and regions, an sdp region holding one of them, and an sdp
# group without a region
set kept ""
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getType] eq "CORE"} {
    set kept $inst
    break
  }
}
if {$kept eq ""} {
  check::stop "test case: no placed cell outside the groups"
}

# the box spans the core, because a smaller one would meet the same region
# fault when the stock check looks for the cell four rows too high
set region [odb::dbRegion_create $block user_keep]
odb::dbBox_create $region {*}$start_core
set group [odb::dbGroup_create $region user_keep]
$group addInst $kept
set region [odb::dbRegion_create $block sdp_shared]
odb::dbBox_create $region $core_x0 $cut $core_x1 [expr {$cut + $height}]
odb::dbGroup_create $region user_shared
odb::dbGroup_create $block sdp_spare

set start_placements [placements]
set start_arrangement [arrangement]
set start_groups [sdp_groups]
set with_sdp 0
foreach line $start_placements {
  if {[lindex $line end] ne "sdp_site=-"} {
    incr with_sdp
  }
}
check::note "[llength $start_groups] sdp groups ($start_groups), $with_sdp cells with sdp_site, kept cell [ex::plain [$kept getName]]"
check::that {$with_sdp > 0} "test case: no cell carries sdp_site"

# what must stay: groups of other names, and the regions that still hold a group
set want_arrangement {}
foreach line $start_arrangement {
  lassign $line kind name
  if {![string match sdp_* $name]} {
    lappend want_arrangement $line
  } elseif {$kind eq "region" && [lsearch -not -glob [lindex $line 4] sdp_*] >= 0} {
    lappend want_arrangement [lreplace $line 4 4 [lsearch -all -inline -not -glob [lindex $line 4] sdp_*]]
  }
}
set want_arrangement [lsort $want_arrangement]
set regions_taken [expr {[llength [lsearch -all -index 0 $start_arrangement region]]
    - [llength [lsearch -all -index 0 $want_arrangement region]]}]

# the state before the release, read again by the hook sessions
set cut_db [file join $dir cut.odb]
write_db $cut_db
set start_dump [db::dump]

# an argument is refused and changes nothing
lassign [db::try {sdp::release_arrays now}] outcome message
check::equal $outcome error "sdp::release_arrays with an argument"
check::that {[string match -nocase *usage* $message]} "sdp::release_arrays with an argument failed with '$message', not a usage message"
db::same [arrangement] $start_arrangement "groups and regions after the refused call"
db::same [placements] $start_placements "cells after the refused call"

# the release
lassign [db::try sdp::release_arrays] outcome taken
if {$outcome ne "ok"} {
  check::stop "sdp::release_arrays: $taken"
}
check::equal $taken [llength $start_groups] "sdp::release_arrays result against the sdp groups before it"
check::equal [sdp_groups] {} "sdp groups after the release"
set left [lmap region [$block getRegions] {
  expr {[string match sdp_* [$region getName]] ? [$region getName] : [continue]}
}]
check::equal $left sdp_shared "sdp regions after the release"
db::same [arrangement] $want_arrangement "groups and regions after the release"
db::same [placements] $start_placements "cells after the release"
check::equal [core] $start_core "core after the release"
set release_dump [db::dump]

lassign [db::try {::vu_stock_check_placement -verbose}] outcome message
check::equal $outcome ok "stock check_placement after the release: $message"

# a second call finds nothing
lassign [db::try sdp::release_arrays] outcome taken
check::equal "$outcome $taken" "ok 0" "second sdp::release_arrays"
db::same [arrangement] $want_arrangement "groups and regions after the second call"
db::same [placements] $start_placements "cells after the second call"

# the flow's hook in fresh sessions on the same database
proc hook_session {name commands} {
  set script [file join $::dir $name.tcl]
  set log [file join $::dir $name.log]
  set lines [list "source [list [file join $::tests lib check.tcl]]" \
      "source [list [file join $::tests lib db.tcl]]" "read_db [list $::cut_db]"]
  lappend lines {*}$commands
  check::write_text $script "[join $lines \n]\n"
  if {[catch {exec openroad -no_init -exit $script > $log 2>@1} message]} {
    check::fail "$name session failed: $message (see $log)"
  }
  return [check::read_text $log]
}

set hook [check::need_file [file join $repo flow vu hooks release.tcl] "release hook"]
set guarded_dump [file join $dir guarded.dump]
set log [hook_session guarded [list \
    "set ::env(VU_GUARD) [list [file join $repo tcl sdp.tcl]]" \
    "source [list $hook]" \
    "db::write_dump [list $guarded_dump]"]]
if {[check::that {[file isfile $guarded_dump]} "no dump from the guarded hook session"]} {
  db::same [db::read_dump $guarded_dump] $release_dump "database after the hook with VU_GUARD set"
}
set release_line {release: ([0-9]+) sdp groups and ([0-9]+) regions taken off, ([0-9]+) cells keep their places}
if {[check::that {[regexp -line -- $release_line $log line groups regions cells]} \
    "no release line in the guarded hook session's log"]} {
  check::note "hook printed '$line'"
  check::equal "$groups $regions" "[llength $start_groups] $regions_taken" "groups and regions in the release line"
}

set unset_dump [file join $dir unset.dump]
set empty_dump [file join $dir empty.dump]
set log [hook_session unguarded [list \
    "unset -nocomplain ::env(VU_GUARD)" \
    "source [list $hook]" \
    "db::write_dump [list $unset_dump]" \
    "set ::env(VU_GUARD) {}" \
    "source [list $hook]" \
    "db::write_dump [list $empty_dump]"]]
foreach {setting dump} [list unset $unset_dump empty $empty_dump] {
  if {[check::that {[file isfile $dump]} "no dump from the hook with VU_GUARD $setting"]} {
    db::same [db::read_dump $dump] $start_dump "database after the hook with VU_GUARD $setting"
  }
}
check::that {![regexp -line -- $release_line $log]} "release line printed without VU_GUARD"
check::finish
