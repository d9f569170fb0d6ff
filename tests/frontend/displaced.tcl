source [file join [file dirname [info script]] prologue.tcl]

# two kept trials that meet in some cells, which one trial's array holds and
# the other trial displaces, on a plan from lib/conflict_engine.tcl
set case [check::env SDP_CASE]
set order [check::env SDP_CONFLICT_ORDER]
check::begin displaced_${order}_$case
set dir [check::workdir displaced_${order}_$case]
cases::load $case

# a clock ten times slower, so that both trials are kept on timing
set sdc [file join $dir relaxed.sdc]
set text [check::read_text [cases::sdc $case]]
if {![regexp -- {-period\s+([0-9.]+)} $text -> period]} {
  check::stop "test case: no clock period in the constraints of $case"
}
check::write_text $sdc [regsub -- {-period\s+[0-9.]+} $text "-period [expr {$period * 10}]"]
set config [cases::write_config [file join $dir sdp.cfg] asap7 [list func $sdc] {} [cases::macros $case]]

set ::env(SDP_REAL_ENGINE) [engine::path]
set ::env(SDP_ENGINE) [file join $tests lib conflict_engine.tcl]
db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set final [db::dump]
db::write_dump [file join $dir final.dump]

# the plan as run: the shared cell, and the trial of each array
set records [plan::read [file join $out plan.txt]]
set arrays [plan::arrays $records]
set trial_of {}
foreach trial [records::of $records trial] {
  foreach array [lrange $trial 2 end] {
    dict set trial_of $array [lindex $trial 0]
  }
}
set array_site {}
dict for {id array} $arrays {
  foreach cell [dict get $array cells] {
    lassign $cell inst x y orient
    dict set array_site $inst [list $x $y $orient $id]
  }
}
set displaced_site {}
set shared {}
foreach record [records::of $records displace] {
  lassign $record trial inst x y orient
  if {![dict exists $displaced_site $inst]} {
    dict set displaced_site $inst [list $x $y $orient]
  }
  if {[dict exists $array_site $inst]} {
    dict set shared $inst $trial
  }
}
if {[dict size $shared] == 0} {
  check::stop "test case: no cell is both in an array and displaced by another trial"
}
set target ""
dict for {inst trial} $shared {
  set array_trial [dict get $trial_of [lindex [dict get $array_site $inst] 3]]
  if {[expr {$array_trial < $trial ? "array_first" : "displace_first"}] eq $order} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  check::stop "test case: no shared cell whose trials run in the order $order"
}
check::note "[ex::plain $target]: array [lindex [dict get $array_site $target] 3] in trial $array_trial,\
    displaced by trial [dict get $shared $target]; [dict size $shared] shared cells in all"

# both trials kept, each array in its own group
set groups {}
foreach group [[db::block] getGroups] {
  if {[string match sdp_* [$group getName]]} {
    dict set groups [lsort [lmap inst [$group getInsts] {$inst getName}]] [$group getName]
  }
}
set group_of {}
dict for {id array} $arrays {
  set members [lsort [lmap cell [dict get $array cells] {lindex $cell 0}]]
  if {![dict exists $groups $members]} {
    check::stop "array $id of trial [dict get $trial_of $id] was not kept as a group, so the test proves nothing (see [file join $out report.txt])"
  }
  dict set group_of $id [dict get $groups $members]
}

# array cells on their sites, other displaced cells on theirs
set placed {}
dict for {inst site} $array_site {
  lassign $site x y orient
  dict set placed $inst [list $x $y $orient]
}
dict for {inst site} $displaced_site {
  if {![dict exists $placed $inst]} {
    dict set placed $inst $site
  }
}
dict for {inst trial} $shared {
  lassign [dict get $array_site $inst] x y orient
  set cell [db::inst $inst]
  check::equal [list {*}[$cell getLocation] [db::orient $cell]] [list $x $y $orient] \
      "place of [ex::plain $inst] against its array site"
}
set moved 0
dict for {inst site} $placed {
  set cell [db::inst $inst]
  if {[list {*}[$cell getLocation] [db::orient $cell]] ne $site} {
    incr moved
    if {$moved <= 5} {
      check::fail "[ex::plain $inst] at [$cell getLocation] [db::orient $cell], planned $site"
    }
  }
}
check::equal $moved 0 "cells off their planned sites"
set cells {}
dict for {inst site} $placed {
  set cell [db::inst $inst]
  lappend cells [list $inst {*}[$cell getLocation] [db::orient $cell]]
}
legal::check $cells "after the run"

# the change list places each shared cell once, on its array site
set changes [plan::changes [file join $out changes.tcl]]
dict for {inst trial} $shared {
  lassign [dict get $array_site $inst] x y orient array
  set places [lmap command $changes {
    expr {[lindex $command 0] eq "replay_place" && [lindex $command 1] eq $inst ? [lrange $command 2 end] : [continue]}
  }]
  check::equal $places [list [list $x $y $orient [dict get $group_of $array]]] \
      "places of [ex::plain $inst] in changes.tcl"
}

# a replay on the start in a fresh session gives the run's database
set replayed [fresh_dump $case $dir replay [list db::load_frontend "sdp::replay [list [file join $out changes.tcl]]"]]
if {$replayed ne ""} {
  db::same $replayed $final "database after the replay against the run"
}
check::finish
