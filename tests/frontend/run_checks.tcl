source [file join [file dirname [info script]] prologue.tcl]

proc whole_numbers {values} {
  foreach value $values {
    if {![string is entier -strict $value]} {
      return 0
    }
  }
  return 1
}

# the placement lines of a dump
proc inst_lines {dump} {
  return [lmap line $dump {expr {[lindex $line 0] eq "inst" ? [join [lrange $line 0 6]] : [continue]}}]
}

# what every run promises, on a case of any kit, with the kit's own
# corners, one mode and the kit's wire RC
set case [check::env SDP_CASE]
check::begin run_checks_$case
set dir [check::workdir run_checks_$case]
cases::load $case
# adder_ihp's derived array has 1.235 times its global wire (wire_longer)
set config [cases::config $case $dir [expr {$case eq "adder_ihp" ? {array_method grid} : {}}]]
set fraction [region::fraction $config]
set start [db::dump]
set digest [db::digest]

db::load_frontend
set out [file join $dir out]
set began [clock milliseconds]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run took [expr {([clock milliseconds] - $began) / 1000.0}] s: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set final [db::dump]

# snapshot, plan and change list parse
set snapshot [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set records [plan::read [file join $out plan.txt]]
set arrays [plan::arrays $records]
check::that {[llength [records::of $records candidate]] > 0 && [dict size $arrays] > 0} \
    "test case: no candidate datapath with a planned array, so the clock is too slow"
check::equal [lindex [records::of $snapshot digest] 0] $digest "snapshot digest against the start"
check::equal [lindex [records::of $records digest] 0] $digest "plan digest against the start"
set changes [plan::changes [file join $out changes.tcl]]
check::equal [lindex $changes 0] [list replay_header -digest $digest -version 1] "first command of changes.tcl"
set placed {}
foreach change [lrange $changes 1 end] {
  set ok [switch [lindex $change 0] {
    replay_region { expr {[llength $change] == 6 && [whole_numbers [lrange $change 2 5]]} }
    replay_group { expr {[llength $change] == 3} }
    replay_place {
      expr {[llength $change] == 6 && [whole_numbers [lrange $change 2 3]] && [lindex $change 4] in {N FN FS S}}
    }
    default { expr 0 }
  }]
  if {![check::that {$ok} "changes.tcl command '$change'"]} continue
  if {[lindex $change 0] eq "replay_place"} {
    check::that {![dict exists $placed [lindex $change 1]]} "[ex::plain [lindex $change 1]] placed twice in changes.tcl"
    dict set placed [lindex $change 1] [lrange $change 2 5]
  }
}

# periods in ps, whatever the time unit of the kit's Liberty
source [file join $tests cases cases.tcl]
check::equal [records::of $snapshot clock] [list [list func core_clock [format %.3f [dict get $cases $case period]]]] \
    "clock records of the snapshot"

# the site model takes its sizes from the database
set row [lindex [[db::block] getRows] 0]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
check::equal [lindex [records::of $records model] 0] \
    [list [[$row getSite] getHeight] [$row getSpacing] [expr {$grid > 0 ? $grid : 1}]] \
    "site model of the plan against the rows of the database"
check::equal [llength [records::of $records srow]] [llength [[db::block] getRows]] "row records of the site model"
check::equal [llength [lsort -unique [lmap row [records::of $records srow] {lindex $row 0}]]] \
    [llength [lsort -unique [lmap row [[db::block] getRows] {lindex [$row getOrigin] 1}]]] \
    "row indexes of the site model against the row heights in y"

# kept arrays are the groups of the run, their cells on the planned sites
set groups {}
foreach group [[db::block] getGroups] {
  if {[string match sdp_* [$group getName]]} {
    dict set groups [$group getName] [lsort [lmap inst [$group getInsts] {$inst getName}]]
  }
}
set kept {}
dict for {id array} $arrays {
  if {![dict exists $groups sdp_$id]} continue
  set cells [dict get $array cells]
  check::equal [dict get $groups sdp_$id] [lsort [lmap cell $cells {lindex $cell 0}]] "members of group sdp_$id"
  set group [[db::block] findGroup sdp_$id]
  set region [$group getRegion]
  if {[check::that {$region ne "NULL" && $region ne ""} "group sdp_$id has no region"]} {
    set boxes [lmap box [$region getBoundaries] {db::box $box}]
    region::check_rule sdp_$id $boxes $cells $fraction
    region::check_clear $group
  }
  foreach cell $cells {
    lassign $cell inst x y orient
    set object [db::inst $inst]
    check::equal [list {*}[$object getLocation] [db::orient $object] [db::status $object]] [list $x $y $orient placed] \
        "[ex::plain $inst] of array $id against its planned site"
    dict set kept $inst $id
  }
}
check::same_set [dict keys $groups] [lmap id [dict keys $arrays] {expr {[dict exists $groups sdp_$id] ? "sdp_$id" : [continue]}}] \
    "sdp groups against the planned arrays"
check::note "[dict size $groups] of [dict size $arrays] planned arrays kept, [dict size $placed] cells placed"

# left.tsv: every datapath cell outside a kept array, with a reason and a figure
set owner {}
foreach record [concat [records::of $records slice] [records::of $records shared]] {
  set inst [lindex $record [expr {[llength $record] == 4 ? 2 : 1}]]
  dict lappend owner $inst [lindex $record 0]
}
set left {}
set counts {}
foreach line [plan::left [file join $out left.tsv]] {
  lassign $line inst path reason figure
  check::that {[dict exists $owner $inst] && $path in [dict get $owner $inst]} \
      "[ex::plain $inst] in left.tsv is not a cell of datapath $path"
  check::that {![dict exists $kept $inst]} "[ex::plain $inst] is in a kept array and in left.tsv"
  dict set left $inst $reason
  dict incr counts $reason
}
set unexplained [lmap inst [dict keys $owner] {
  expr {[dict exists $kept $inst] || [dict exists $left $inst] ? [continue] : [ex::plain $inst]}
}]
check::that {[llength $unexplained] == 0} "[llength $unexplained] datapath cells neither kept nor left: [lrange $unexplained 0 4]"
foreach record [records::of $records left] {
  check::that {[dict exists $left [lindex $record 0]]} "[ex::plain [lindex $record 0]], left by the plan, is not in left.tsv"
}
check::note "left.tsv: [expr {$counts eq "" ? "empty" : $counts}]"

# report: status, digest, datapaths, trials, cells left by reason
set report [split [check::read_text [check::need_file [file join $out report.txt] report.txt]] \n]
check::equal [lindex $report 0] "sdp: done" "status line of report.txt"
check::that {[lsearch -exact [lrange $report 1 2] "digest $digest"] >= 0} "report.txt gives no 'digest $digest' under its status line"
set table [lsearch -exact $report datapaths]
set columns [regexp -all -inline {\S+} [lindex $report [expr {$table + 1}]]]
set rows {}
if {[check::that {$table > 0 && [lsearch $columns id] >= 0 && [lsearch $columns width] >= 0 && [lsearch $columns cells] >= 0} \
        "report.txt has no datapath table with id, width and cells"]} {
  foreach line [lrange $report [expr {$table + 2}] end] {
    if {[string trim $line] eq ""} break
    set fields [regexp -all -inline {\S+} $line]
    dict set rows [lindex $fields [lsearch $columns id]] \
        [list [lindex $fields [lsearch $columns width]] [lindex $fields [lsearch $columns cells]]]
  }
}
foreach path [records::of $records datapath] {
  lassign $path id structure lane width cells
  check::that {[dict exists $rows $id] && [dict get $rows $id] eq [list $width $cells]} \
      "datapath $id ($width bits, $cells cells) in the report's table"
}
foreach trial [records::of $records trial] {
  set id [lindex $trial 0]
  set line [lsearch -inline -regexp $report "^trial $id\\M"]
  set first [lindex $trial 2]
  if {[dict exists $groups sdp_$first]} {
    check::that {[check::mentions $line kept]} "kept trial $id is not reported kept: '$line'"
  } elseif {[lsearch -exact [dict values $left] dropped_final] < 0} {
    check::that {[check::mentions $line undone]} "trial $id, whose arrays are gone, is not reported undone: '$line'"
  }
}
foreach scene [records::of $snapshot scene] {
  check::that {[lsearch -regexp $report "\\m[lindex $scene 0]\\M"] >= 0} "report.txt gives no figures of scene [lindex $scene 0]"
}
dict for {reason count} $counts {
  check::that {[lsearch -regexp $report "^\\s*$reason\\s+$count\\s*$"] >= 0} "report.txt does not count $count cells left as $reason"
}

# the database: same netlist; the cells that the tool placed legal on their
# rows' sites, or the start itself when nothing was kept
check::same_set [lsearch -all -inline $final "conn *"] [lsearch -all -inline $start "conn *"] "connections after the run"
if {[dict size $groups] == 0} {
  db::same $final $start "database after a run that kept no array"
} else {
  set cells {}
  dict for {inst site} $placed {
    set object [db::inst $inst]
    set location [list {*}[$object getLocation] [db::orient $object]]
    check::equal $location [lrange $site 0 2] "[ex::plain $inst] against its place in changes.tcl"
    lappend cells [list $inst {*}$location]
    set row_site ""
    foreach row [[db::block] getRows] {
      if {[lindex [$row getOrigin] 1] == [lindex $location 1]} {
        set row_site [[$row getSite] getName]
      }
    }
    check::equal $row_site [[[$object getMaster] getSite] getName] "site of the row under [ex::plain $inst]"
  }
  legal::check $cells "after the run"
  legal::check_keepouts $cells $snapshot "after the run"
}

# sdp.def read onto the start, and changes.tcl replayed on it, give the run
set def [check::read_text [check::need_file [file join $out sdp.def] sdp.def]]
set def_groups {}
if {[regexp {\nGROUPS \d+ ;\n(.*?)\nEND GROUPS} $def -> body]} {
  foreach {- name members region} [regexp -all -inline -- {-\s+(\S+)\s+([^;+]*)\+\s*REGION\s+(\S+)\s*;} $body] {
    dict set def_groups $name [list $region [lsort [string map {\\ ""} $members]]]
  }
}
set want_groups {}
dict for {name members} $groups {
  set region [[[db::block] findGroup $name] getRegion]
  dict set want_groups $name [list [expr {$region eq "NULL" ? "-" : [$region getName]}] [lsort [lmap inst $members {ex::plain $inst}]]]
}
set db_regions [region::db_boxes]
check::equal [lsort -stride 2 [region::def_boxes $def]] [lsort -stride 2 $db_regions] "region boxes of sdp.def against the database"
check::equal [lsort -stride 2 [region::change_boxes $changes]] [lsort -stride 2 $db_regions] "region boxes of changes.tcl against the database"
check::equal [lsort -stride 2 $def_groups] [lsort -stride 2 $want_groups] "groups of sdp.def"
set back [fresh_dump $case $dir readback [list "read_def -incremental [list [file join $out sdp.def]]"]]
if {$back ne ""} {
  db::same [inst_lines $back] [inst_lines $final] "placement after reading sdp.def onto the start"
}
set replayed [fresh_dump $case $dir replay [list db::load_frontend "sdp::replay [list [file join $out changes.tcl]]"]]
if {$replayed ne ""} {
  db::same $replayed $final "database after replaying changes.tcl on the start"
}

# downstream detailed placement inside the guard ends legal, arrays in place
if {[dict size $groups] > 0} {
  lassign [db::try {sdp::guard_begin; detailed_placement; sdp::guard_end}] outcome message
  check::that {$outcome eq "ok"} "guarded detailed placement: $message"
  if {[catch {check_placement -verbose} message]} {
    check::fail "check_placement after the guarded detailed placement: $message"
  }
  lassign [db::try sdp::integrity] outcome share
  check::that {$outcome eq "ok" && $share == 1.0} "sdp::integrity after detailed placement: $share"
}
check::finish
