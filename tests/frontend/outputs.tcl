source [file join [file dirname [info script]] prologue.tcl]

set case [check::env SDP_CASE]
check::begin outputs_$case
set dir [check::workdir outputs_$case]
set run [run_dir $case]
set out [file join $run out]
set start [db::read_dump [check::need_file [file join $run start.dump] "dump of the start"]]
set final [db::read_dump [check::need_file [file join $run final.dump] "dump after the run"]]
set digest [string trim [check::read_text [check::need_file [file join $run start.digest] "start digest"]]]
set snapshot [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set records [plan::read [file join $out plan.txt]]

# digest: snapshot, plan and change-list header agree with the database
check::equal [lindex [records::of $snapshot digest] 0] $digest "snapshot digest against the start database"
check::equal [lindex [records::of $records digest] 0] $digest "plan digest"
set header [lindex [plan::changes [file join $out changes.tcl]] 0]
check::equal $header [list replay_header -digest $digest -version 1] "first command of changes.tcl"

# report: status line first, the digest inside
set report [check::read_text [check::need_file [file join $out report.txt] report]]
check::equal [lindex [split $report \n] 0] "sdp: done" "status line of report.txt"
check::that {[string first $digest [join [lrange [split $report \n] 0 2] \n]] >= 0} \
    "report.txt does not give the digest under its status line"
foreach word {trial left} {
  check::that {[string first $word [string tolower $report]] >= 0} "report.txt says nothing of '$word'"
}

# left.tsv: every datapath cell outside a kept array, with a reason and a figure
set kept {}
foreach line $final {
  if {[regexp {^inst (\S+) .* group=(sdp_\S+)} $line -> inst group]} {
    dict set kept $inst $group
  }
}
set cells {}
foreach slice [records::of $records slice] {
  dict set cells [lindex $slice 2] [lindex $slice 0]
}
foreach shared [records::of $records shared] {
  dict set cells [lindex $shared 1] [lindex $shared 0]
}
set left {}
foreach line [plan::left [file join $out left.tsv]] {
  lassign $line cell path reason figure
  check::that {![dict exists $kept $cell]} "$cell is in array [expr {[dict exists $kept $cell] ? [dict get $kept $cell] : ""}] and in left.tsv"
  dict set left $cell $reason
}
set unexplained 0
dict for {cell path} $cells {
  if {![dict exists $kept $cell] && ![dict exists $left $cell]} {
    incr unexplained
    if {$unexplained <= 5} {
      check::fail "datapath cell [ex::plain $cell] of datapath $path is neither kept nor in left.tsv"
    }
  }
}
check::equal $unexplained 0 "datapath cells without a reason"

# sdp.def: the moved components with status and orientation, regions and groups
set def [check::read_text [check::need_file [file join $out sdp.def] sdp.def]]
set start_insts {}
foreach line $start {
  if {[lindex $line 0] eq "inst"} {
    dict set start_insts [lindex $line 1] [lrange $line 3 5]
  }
}
set final_insts {}
foreach line $final {
  if {[lindex $line 0] eq "inst"} {
    dict set final_insts [lindex $line 1] [lrange $line 3 6]
  }
}
set moved {}
dict for {inst place} $final_insts {
  if {[lrange $place 0 2] ne [dict get $start_insts $inst]} {
    dict set moved $inst $place
  }
}
set components {}
if {[regexp {\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS} $def -> count body]} {
  foreach item [regexp -all -inline -- {-\s+\S+\s+\S+[^;]*;} $body] {
    if {![regexp -- {^-\s+(\S+)\s+\S+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $item -> name status x y orient]} {
      check::fail "COMPONENTS entry without status and place: $item"
      continue
    }
    set name [string map {\\ ""} $name]
    dict set components $name [list $x $y $orient]
  }
  check::equal [dict size $components] $count "COMPONENTS count"
} else {
  check::fail "sdp.def has no COMPONENTS section"
}
set plain_moved {}
dict for {inst place} $moved {
  dict set plain_moved [ex::plain $inst] [lrange $place 0 2]
}
check::same_set [dict keys $components] [dict keys $plain_moved] "components in sdp.def against the cells that moved"
dict for {name place} $components {
  if {[dict exists $plain_moved $name]} {
    check::equal $place [dict get $plain_moved $name] "place of $name in sdp.def"
  }
}
# regions and groups of sdp.def against the database after the run
proc def_section {def name} {
  if {![regexp "\n$name (\\d+) ;\n(.*?)\nEND $name" $def -> count body]} {
    check::fail "sdp.def has no $name section"
    return {}
  }
  set entries [lmap item [regexp -all -inline -- {-\s[^;]*;} $body] {string trim [string range $item 1 end-1]}]
  check::equal [llength $entries] $count "$name count"
  return $entries
}
set def_regions [region::def_boxes $def]
set def_groups {}
foreach entry [def_section $def GROUPS] {
  set name [lindex $entry 0]
  set members [lsort [lmap word [lrange [split [lindex [split $entry +] 0]] 1 end] {
    expr {$word eq "" ? [continue] : [string map {\\ ""} $word]}
  }]]
  set region ""
  regexp {\+\s*REGION\s+(\S+)} $entry -> region
  dict set def_groups $name [list $region $members]
}
set want_regions {}
set want_groups {}
foreach line $final {
  switch [lindex $line 0] {
    region {
      if {[string match sdp_* [lindex $line 1]]} {
        dict set want_regions [lindex $line 1] [lsort [lindex $line 3]]
      }
    }
    group {
      if {[string match sdp_* [lindex $line 1]]} {
        dict set want_groups [lindex $line 1] [list [lindex $line 2] [lsort [lmap inst [lrange $line 4 end] {ex::plain $inst}]]]
      }
    }
  }
}
check::equal [lsort -stride 2 $def_regions] [lsort -stride 2 $want_regions] "regions of sdp.def"
check::equal [lsort -stride 2 [region::change_boxes [plan::changes [file join $out changes.tcl]]]] \
    [lsort -stride 2 $want_regions] "region boxes of changes.tcl"
check::equal [lsort -stride 2 $def_groups] [lsort -stride 2 $want_groups] "groups of sdp.def"
check::that {[dict size $want_groups] > 0} "the run kept no group to compare"

# sdp.def read back onto the start in a fresh session
set back [fresh_dump $case $dir readback [list "read_def -incremental [list [file join $out sdp.def]]"]]
if {$back ne ""} {
  set placed [lmap line $back {expr {[lindex $line 0] eq "inst" ? [join [lrange $line 0 6]] : [continue]}}]
  set want [lmap line $final {expr {[lindex $line 0] eq "inst" ? [join [lrange $line 0 6]] : [continue]}}]
  db::same $placed $want "placement after reading sdp.def onto the start"
}

# each region is the runs of its array's cells and their padding, and holds
# no other cell
read_db [file join $run result.odb]
set fraction [region::fraction [file join $run sdp.cfg]]
set arrays [plan::arrays $records]
foreach group [[db::block] getGroups] {
  set name [$group getName]
  if {![string match sdp_* $name]} continue
  set boxes [lmap box [[$group getRegion] getBoundaries] {db::box $box}]
  region::check_rule $name $boxes [dict get $arrays [string range $name 4 end] cells] $fraction
  region::check_clear $group
}

# integrity is whole right after the run and drops by one cell per cell moved
db::load_frontend
set members [lsort [dict keys $kept]]
lassign [db::try [list sdp::integrity -out [file join $dir integrity.txt]]] outcome whole
check::that {$outcome eq "ok" && [check::is_number $whole] && abs($whole - 1.0) < 1e-9} "sdp::integrity after the run: $whole"
check::that {[file isfile [file join $dir integrity.txt]]} "sdp::integrity -out wrote no file"
set inst [db::inst [lindex $members 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
lassign [db::try sdp::integrity] outcome part
if {[check::that {$outcome eq "ok" && [check::is_number $part]} "sdp::integrity after moving a cell: $part"]
    && [check::is_number $whole]} {
  set count [llength $members]
  check::that {abs($part - ($count - 1) / double($count)) < 1e-6} \
      "integrity $part with one of $count array cells moved"
}
check::finish
