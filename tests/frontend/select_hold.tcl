source [file join [file dirname [info script]] prologue.tcl]
source [file join $tests lib sram_ihp.tcl]

# an RM_IHPSG13_1P_256x64_c2_bm_bist bank whose write data and mask pins are
# short of hold at both corners from the start; the read word's array, which
# drives A_DIN, must be kept on setup that stays met
set case [check::env SDP_CASE]
check::begin select_hold_$case
set dir [check::workdir select_hold_$case]
read_db [sram_ihp::db $case]
set config [sram_ihp::config $case $dir]
set fraction [region::fraction $config]

db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set snapshot [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set records [plan::read [file join $out plan.txt]]
set words [ex::words $records]
set paths [ex::datapaths $records]
set arrays [plan::arrays $records]
set block [db::block]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [$first_row getSpacing]

# start: every write data and mask pin short of hold at both corners
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set macro $inst
  }
}
if {$macro eq ""} {
  check::stop "test case: no SRAM bank"
}
set macro_name [$macro getName]
set macro_hold [sram_ihp::macro_hold $snapshot]
set short {}
foreach iterm [$macro getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^A_(DIN|BM)\[} $pin]} continue
  set net [$iterm getNet]
  set driven 0
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_dfrbpq_1"} {
        set driven 1
      }
    }
  }
  if {!$driven} continue
  set key [list $macro_name $pin]
  foreach role {fast slow} {
    set slack [expr {[dict exists $macro_hold $key $role] ? [dict get $macro_hold $key $role] : "inf"}]
    if {$slack eq "inf" || $slack >= 0} {
      check::fail "test case: $pin starts with hold slack $slack at the $role corner"
    }
  }
  dict set short $pin 1
}
check::that {[dict size $short] == 80} "test case: [dict size $short] write data and mask pins driven by registers, expected 80"

# the read datapath: a candidate whose lane has a planned array
set read_path ""
dict for {path data} $paths {
  if {[dict get $data anchor] ne $macro_name} continue
  foreach word [dict get $data members] {
    if {[dict get $words $word kind] eq "macro" && [string match A_DOUT* [lindex [dict get $words $word bits] 0 1]]} {
      set read_path $path
    }
  }
}
if {$read_path eq ""} {
  check::stop "test case: no datapath holds the A_DOUT word"
}
check::that {$read_path in [lmap record [records::of $records candidate] {lindex $record 0}]} \
    "test case: the read datapath $read_path is no candidate"
set held [dict keys [dict filter $arrays script {id array} {expr {[dict get $array datapath] eq $read_path}}]]
if {![check::equal [llength $held] 1 "test case: arrays planned for the read datapath $read_path"]} {
  check::stop "nothing left to judge"
}
set id [lindex $held 0]
set array [dict get $arrays $id]
set trial ""
foreach record [records::of $records trial] {
  if {$id in [lrange $record 2 end]} {
    set trial [lindex $record 0]
  }
}
check::that {$trial ne ""} "array $id is in no trial record"

# its cells drive the short A_DIN pins
set drivers {}
foreach cell [dict get $array cells] {
  set inst [db::inst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $macro && [dict exists $short [[$other getMTerm] getName]]} {
        dict lappend drivers [lindex $cell 0] [[$other getMTerm] getName]
      }
    }
  }
}
check::that {[dict size $drivers] == 64} "test case: [dict size $drivers] cells of array $id drive short pins, expected 64"

# kept: its group holds its cells on their planned sites, nothing trial_worsened
set group [$block findGroup sdp_$id]
if {[check::that {$group ne "NULL" && $group ne ""} "array $id of the read datapath was not kept"]} {
  foreach cell [dict get $array cells] {
    lassign $cell name x y orient
    set inst [db::inst $name]
    check::equal [list {*}[$inst getLocation] [db::orient $inst] [[$inst getGroup] getName]] [list $x $y $orient sdp_$id] \
        "[ex::plain $name] of kept array $id"
  }
}
set worsened {}
foreach line [plan::left [file join $out left.tsv]] {
  if {[lindex $line 2] in {trial_worsened dropped_final dropped_confirm}} {
    lappend worsened [lindex $line 0]
  }
}
check::equal [llength $worsened] 0 "cells left as trial_worsened or dropped, first [lrange $worsened 0 2]"

# the trial's reserve in hold cells: every cell's padding, or the hold cells
# of the short pin that it drives where they are wider, over the hold cell
set hold_cell [sram_ihp::hold_cell [sram_ihp::config_libs $config fast] [sram_ihp::config_libs $config slow] \
    $row_height $site_width [$block getDbUnitsPerMicron]]
set padding 0
foreach cell [dict get $array cells] {
  set name [lindex $cell 0]
  set sites [expr {([[[db::inst $name] getMaster] getWidth] + $site_width - 1) / $site_width}]
  set pad [expr {$fraction > 0 ? max(1, int(ceil($fraction * $sites - 1e-9))) : 0}]
  if {[dict exists $drivers $name]} {
    foreach pin [dict get $drivers $name] {
      set key [list $macro_name $pin]
      set need [sram_ihp::need $hold_cell [dict get $macro_hold $key fast] [dict get $macro_hold $key slow]]
      set pad [expr {max($pad, $need * [dict get $hold_cell width])}]
    }
  }
  incr padding $pad
}
set reserve [expr {$padding / [dict get $hold_cell width]}]
check::note "hold cell [dict get $hold_cell name] of [dict get $hold_cell width] sites; array $id keeps $padding padding sites, $reserve hold cells"

# report: the trial kept, with its reserve, the endpoints short of hold and
# the worst hold slack of both corners
set worst {}
set hold_by_endpoint {}
foreach record [records::of $snapshot slack] {
  lassign $record scene inst pin setup hold
  if {$hold eq "inf"} continue
  if {![dict exists $worst $scene] || $hold < [dict get $worst $scene]} {
    dict set worst $scene $hold
  }
  if {$hold < 0} {
    dict set hold_by_endpoint [list $inst $pin] 1
  }
}
set report [split [check::read_text [check::need_file [file join $out report.txt] report.txt]] \n]
set at [lsearch -regexp $report "^trial $trial\\M"]
if {![check::that {$at >= 0} "report.txt has no line for trial $trial"]} {
  check::finish
}
set line [lindex $report $at]
check::note "report: $line"
check::that {[check::mentions $line kept] && ![check::mentions $line undone]} "trial $trial is not reported kept: '$line'"
if {[check::that {[regexp {reserve\D{0,20}(\d+)} $line -> figure]} "trial $trial line gives no reserve: '$line'"]} {
  check::equal $figure $reserve "reserve of trial $trial in hold cells"
}
if {[check::that {[regexp {(\d+)\s+endpoints?\s+with\s+negative\s+hold} $line -> count]} \
        "trial $trial line gives no count of endpoints with negative hold: '$line'"]} {
  check::that {$count >= [dict size $short] && $count <= [llength [lsort -unique [lmap r [records::of $snapshot slack] {lrange $r 1 2}]]]} \
      "trial $trial reports $count endpoints with negative hold; the [dict size $short] write pins stay short whatever the array does"
  check::note "[dict size $hold_by_endpoint] endpoints short of hold at the start, $count after trial $trial"
}
set header [regexp -all -inline {\S+} [lindex $report [expr {$at + 1}]]]
set column [lsearch -exact $header hold]
if {[check::that {[lindex $header 0] eq "scene" && $column > 0} "trial $trial has no figure table with a hold column: '$header'"]} {
  foreach scene [records::of $snapshot scene] {
    set name [lindex $scene 0]
    set row ""
    foreach text [lrange $report [expr {$at + 2}] [expr {$at + 1 + [llength [records::of $snapshot scene]]}]] {
      set fields [regexp -all -inline {\S+} $text]
      if {[lindex $fields 0] eq $name} {
        set row $fields
      }
    }
    if {![check::that {$row ne ""} "trial $trial gives no figures of scene $name"]} continue
    set figure [lindex $row $column]
    check::that {[check::is_number $figure] && abs($figure - [dict get $worst $name]) < 0.0015} \
        "worst hold slack of $name before trial $trial: report $figure, snapshot [dict get $worst $name]"
  }
}
check::finish
