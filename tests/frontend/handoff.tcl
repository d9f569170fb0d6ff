source [file join [file dirname [info script]] prologue.tcl]
source [file join $tests lib sram_ihp.tcl]

# the hand-off legalization: on around a kept array, after trials that were
# all undone, with nothing selected, with a bad setting, with a placer error
# and with a planted error
set case [check::env SDP_CASE]
set variant [check::env SDP_HANDOFF]
check::begin handoff_${variant}_$case
set dir [check::workdir handoff_${variant}_$case]
read_db [sram_ihp::db $case]
set start [db::dump]
set digest [db::digest]

# the flow's variables at their fallbacks, so that the run is the same
# wherever the tests are started
foreach name {CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAIL_PLACEMENT_ARGS DPO_MAX_DISPLACEMENT ENABLE_DPO} {
  unset -nocomplain ::env($name)
}

# the commands of a change list, the hand-off's moves included
proc read_changes {path} {
  set child [interp create -safe]
  interp eval $child {namespace eval sdp {}}
  set ::collected {}
  foreach command {replay_header replay_region replay_group replay_place replay_legalize} {
    interp alias $child sdp::$command {} collect $command
  }
  set failed [catch {interp eval $child [check::read_text [check::need_file $path "change list"]]} message]
  interp delete $child
  if {$failed} {
    check::stop "change list $path does not evaluate: $message"
  }
  return $::collected
}

proc collect {command args} {
  lappend ::collected [concat $command $args]
}

db::load_frontend
set out [file join $dir out]
switch $variant {
  on {
    set config [sram_ihp::config $case $dir {handoff_legalize 1}]
  }
  none {
    set config [sram_ihp::config $case $dir {handoff_legalize 1 max_trials 0}]
  }
  undone {
    # with no hold floor the write registers, moved beside their pins, shorten
    # hold paths and their trial is undone
    set config [sram_ihp::config $case $dir {handoff_legalize 1 candidate_fraction 1.0 hold_floor_fraction 0 confirm none}]
  }
  placer {
    set config [sram_ihp::config $case $dir {handoff_legalize 1}]
    set ::env(DETAIL_PLACEMENT_ARGS) "-no_such_option 1"
  }
  fail {
    set config [sram_ihp::config $case $dir {handoff_legalize 1}]
    set ::sdp::fail_at handoff
  }
  config {
    foreach value {2 -1 x 1.0 on} {
      set config [sram_ihp::config $case $dir [list handoff_legalize $value]]
      set line [expr {[lsearch -exact [split [check::read_text $config] \n] "param handoff_legalize $value"] + 1}]
      set bad_out [file join $dir out_$value]
      lassign [db::try [list sdp::run -config $config -out $bad_out]] outcome message
      if {$outcome ne "error" || ![string match SDP-006* $message]} {
        check::fail "handoff_legalize $value: expected SDP-006, got $outcome '$message'"
        continue
      }
      check::that {[string first [file tail $config] $message] >= 0} "handoff_legalize $value: message '$message' does not name the file"
      check::that {[check::mentions $message $line]} "handoff_legalize $value: message '$message' does not give line $line"
      db::same [db::dump] $start "database after handoff_legalize $value"
      check_error_outputs $bad_out SDP-006
    }
    check::finish
  }
  default {
    check::stop "unknown variant $variant"
  }
}

lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
set final [db::dump]

# a placer error and a planted error restore the start
if {$variant in {placer fail}} {
  set code [expr {$variant eq "placer" ? "SDP-010" : "SDP-099"}]
  check::that {$outcome eq "error" && [string match $code* $message]} "expected $code, got $outcome '$message'"
  db::same $final $start "database after $code in the hand-off"
  check_error_outputs $out $code
  check::finish
}
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set records [plan::read [file join $out plan.txt]]
set arrays [plan::arrays $records]
set changes [read_changes [file join $out changes.tcl]]
set report [split [check::read_text [check::need_file [file join $out report.txt] report.txt]] \n]
set heading [lsearch -exact $report "hand-off legalization"]
set section {}
if {[check::that {$heading > 0} "report.txt has no heading 'hand-off legalization'"]} {
  foreach text [lrange $report [expr {$heading + 1}] end] {
    if {![string match "  *" $text]} break
    lappend section [string range $text 2 end]
  }
}

# nothing selected: no edit at all, and the written database has the start digest
if {$variant eq "none"} {
  check::equal [llength [records::of $records trial]] 0 "trials answered with max_trials 0"
  check::equal $section [list "not run, no trial answered"] "hand-off lines of report.txt"
  db::same $final $start "database after a run that selected nothing"
  check::that {[llength $changes] == 1} \
      "changes.tcl after a run that selected nothing holds [llength $changes] commands: [lrange $changes 0 2]"
  set written [file join $dir result.odb]
  write_db $written
  set script [file join $dir digest.tcl]
  set digest_file [file join $dir digest.txt]
  check::write_text $script [join [list \
      "source [list [file join $tests lib check.tcl]]" \
      "source [list [file join $tests lib db.tcl]]" \
      "read_db [list $written]" \
      "check::write_text [list $digest_file] \"\[db::digest\]\\n\"" \
      "db::write_dump [list [file join $dir result.dump]]"] \n]\n
  if {[catch {exec openroad -no_init -exit $script > [file join $dir digest.log] 2>@1} message] || ![file isfile $digest_file]} {
    check::fail "reading the written database failed: $message (see [file join $dir digest.log])"
  } else {
    check::equal [string trim [check::read_text $digest_file]] $digest "digest of the written database"
    db::same [db::read_dump [file join $dir result.dump]] $start "written database read back"
  }
  check::finish
}

# the kept arrays and their places
set kept {}
foreach group [[db::block] getGroups] {
  if {[string match sdp_* [$group getName]]} {
    lappend kept [string range [$group getName] 4 end]
  }
}
if {$variant eq "on"} {
  check::that {[llength $kept] > 0} "test case: no array kept, so nothing is legalized around one"
} else {
  check::that {[llength [records::of $records trial]] > 0 && [llength $kept] == 0} \
      "test case: [llength [records::of $records trial]] trials answered and [llength $kept] arrays kept, expected trials and none kept"
}
set array_cells {}
foreach id $kept {
  foreach cell [dict get $arrays $id cells] {
    lassign $cell name x y orient
    set inst [db::inst $name]
    check::equal [list {*}[$inst getLocation] [db::orient $inst] [db::status $inst]] [list $x $y $orient placed] \
        "[ex::plain $name] of kept array $id after the hand-off"
    dict set array_cells $name 1
  }
}

# the place of every cell before the hand-off: the start, with the run's
# own placements
set before {}
foreach line $start {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "inst"} {
    dict set before [lindex $fields 1] [lrange $fields 3 5]
  }
}
set legalized {}
foreach change $changes {
  switch [lindex $change 0] {
    replay_place { dict set before [lindex $change 1] [lrange $change 2 4] }
    replay_legalize {
      check::that {[llength $change] == 5} "changes.tcl command '$change'"
      check::that {![dict exists $legalized [lindex $change 1]]} "[ex::plain [lindex $change 1]] legalized twice in changes.tcl"
      check::that {![dict exists $array_cells [lindex $change 1]]} "[ex::plain [lindex $change 1]] of a kept array in a replay_legalize"
      dict set legalized [lindex $change 1] [lrange $change 2 4]
    }
  }
}
set kinds [lmap change $changes {lindex $change 0}]
set first [lsearch -exact $kinds replay_legalize]
check::that {$first < 0 || [lsearch -exact [lrange $kinds $first end] replay_place] < 0} \
    "a replay_place follows a replay_legalize in changes.tcl"

# displacement by the rule of the specification, against report.txt
set block [db::block]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]
set units [$block getDbUnitsPerMicron]
set moved 0
set mirrored 0
set total_x 0
set total_y 0
set largest -1
set largest_cells {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before $name] x0 y0 orient0
  lassign [$inst getLocation] x y
  set orient [db::orient $inst]
  if {[list $x $y $orient] eq [list $x0 $y0 $orient0]} continue
  dict set changed $name [list $x $y $orient]
  if {$x == $x0 && $y == $y0} {
    incr mirrored
    continue
  }
  incr moved
  set dx [expr {abs($x - $x0)}]
  set dy [expr {abs($y - $y0)}]
  incr total_x $dx
  incr total_y $dy
  if {$dx + $dy > $largest} {
    set largest [expr {$dx + $dy}]
    set largest_cells {}
    set largest_figures [list $dx $dy]
  }
  if {$dx + $dy == $largest} {
    lappend largest_cells $name
  }
}
set displaced [lmap change $changes {
  expr {[lindex $change 0] eq "replay_place" && [lindex $change end] eq "-" ? [lindex $change 1] : [continue]}
}]
set both [llength [lmap name $displaced {expr {[dict exists $legalized $name] ? $name : [continue]}}]]
check::note "$moved cells moved, $mirrored mirrored in place, [dict size $array_cells] array cells,\
    $both of [llength $displaced] displaced cells moved again"
check::that {$moved > 0} "test case: the hand-off moved no cell"
set um {{dbu} {format %.3f [expr {double($dbu) / $::units}]}}
set sites {{dbu} {format %.1f [expr {double($dbu) / $::site_width}]}}
set rows {{dbu} {format %.1f [expr {double($dbu) / $::row_height}]}}
check::equal [lindex $section 0 0] on, "first hand-off line of report.txt"
check::that {[regexp {^on, \d+\.\d s, (\d+) array cells locked$} [lindex $section 0] -> locked]
    && $locked == [dict size $array_cells]} \
    "hand-off line '[lindex $section 0]', expected [dict size $array_cells] array cells locked"
check::equal [lindex $section 1] "$moved cells moved, $mirrored mirrored in place" "second hand-off line of report.txt"
check::equal [lindex $section 2] \
    "total displacement [apply $um [expr {$total_x + $total_y}]] um ([apply $sites $total_x] sites, [apply $rows $total_y] rows)" \
    "third hand-off line of report.txt"
if {[check::that {[regexp {^largest displacement (.*), (\S+)$} [lindex $section 3] -> figures cell]} \
        "fourth hand-off line of report.txt: '[lindex $section 3]'"]} {
  lassign [expr {$moved > 0 ? $largest_figures : {0 0}}] dx dy
  if {$moved == 0} {
    set largest_cells -
  }
  check::equal $figures "[apply $um [expr {$dx + $dy}]] um ([apply $sites $dx] sites, [apply $rows $dy] rows)" \
      "largest displacement of report.txt"
  check::that {$cell in $largest_cells} "largest displacement named for [ex::plain $cell], expected one of [lmap c $largest_cells {ex::plain $c}]"
}

# changes.tcl gives every cell that the hand-off moved or mirrored, where it ended
check::same_set [dict keys $legalized] [dict keys $changed] "cells of the replay_legalize lines against those the hand-off changed"
dict for {name place} $legalized {
  if {[dict exists $changed $name]} {
    check::equal $place [dict get $changed $name] "replay_legalize of [ex::plain $name]"
  }
}

# every cell legal, none outside a group on a region box
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  lappend cells [list [$inst getName] $x $y [db::orient $inst]]
}
legal::check $cells "after the hand-off"
foreach id $kept {
  region::check_clear [$block findGroup sdp_$id]
}
if {[catch {check_placement -verbose} message]} {
  check::fail "check_placement after the hand-off: $message"
}

# the change list replayed on the start gives the run
set replayed [fresh_dump $case $dir replay [list db::load_frontend "sdp::replay [list [file join $out changes.tcl]]"]]
if {$replayed ne ""} {
  db::same $replayed $final "database after replaying changes.tcl on the start"
}

# with no array kept the whole design is legalized as the legalized control is
if {$variant eq "undone"} {
  set control [file join $dir control.odb]
  set script [file join [check::env SDP_REPO] flow common legalize_start.tcl]
  set log [file join $dir control.log]
  set ::env(LEGAL_START_ODB) [sram_ihp::db $case]
  set ::env(LEGAL_OUT_ODB) $control
  if {[catch {exec openroad -no_init -exit [check::need_file $script "legalized control script"] > $log 2>@1} message]
      || ![file isfile $control]} {
    check::fail "the legalized control failed: $message (see $log)"
  } else {
    set script [file join $dir control_dump.tcl]
    check::write_text $script [join [list \
        "source [list [file join $tests lib check.tcl]]" \
        "source [list [file join $tests lib db.tcl]]" \
        "read_db [list $control]" \
        "db::write_dump [list [file join $dir control.dump]]"] \n]\n
    if {[catch {exec openroad -no_init -exit $script > [file join $dir control_dump.log] 2>@1} message]} {
      check::fail "reading the legalized control failed: $message"
    } else {
      db::same [db::read_dump [file join $dir control.dump]] $final "the run against the legalized control"
    }
  }
}
check::finish
