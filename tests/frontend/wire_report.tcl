source [file join [file dirname [info script]] prologue.tcl]

# sram1 with wire_share 0, so that a read lane whose derived array is any
# longer than its cells at global placement is refused. The plan's wire
# record, left.tsv and report.txt must agree on both figures and the ratio.
set case sram1
check::begin wire_report_$case
set dir [check::workdir wire_report_$case]
cases::load $case
set start [db::dump]
set config [cases::config $case $dir {candidate_fraction 0.5 wire_share 0}]
db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set snapshot [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
check::that {[lsearch -exact $snapshot {param wire_share 0}] >= 0} "snapshot lacks 'param wire_share 0'"
set records [plan::read [file join $out plan.txt]]
records::expect_fields $records wire 3
set report [check::read_text [check::need_file [file join $out report.txt] report.txt]]
set left {}
foreach fields [plan::left [file join $out left.tsv]] {
  lassign $fields cell path reason figure
  dict set left [ex::plain $cell] [list $path $reason $figure]
}
set slices {}
foreach slice [records::of $records slice] {
  lassign $slice path bit inst
  dict lappend slices $path [ex::plain $inst]
}
set arrays [plan::arrays $records]

set longer 0
foreach wire [records::of $records wire] {
  lassign $wire path derived global
  if {![check::that {[check::is_number $derived] && [check::is_number $global] && $global > 0} \
      "wire record '$wire' has no figures"]} continue
  set held [dict size [dict filter $arrays script {id data} {expr {[dict get $data datapath] eq $path}}]]

  # both figures on one line of the report, with the datapath
  set found 0
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $path && $derived in $words && $global in $words
        && [format %.3f [expr {$derived / $global}]] in $words} {
      set found 1
    }
  }
  check::that {$found} "report.txt has no line with datapath $path, its figures $derived and $global and their ratio"

  if {$derived <= $global} {
    check::equal $held 1 "arrays of datapath $path, whose derived wire $derived is within $global"
    continue
  }
  incr longer
  set ratio [expr {$derived / $global}]
  check::equal $held 0 "arrays of datapath $path, whose derived wire $derived exceeds $global"
  foreach inst [dict get $slices $path] {
    if {![dict exists $left $inst]} {
      check::fail "slice cell $inst of datapath $path is not in left.tsv"
      continue
    }
    lassign [dict get $left $inst] left_path reason figure
    check::equal $reason wire_longer "reason of $inst"
    check::that {[regexp {^\d+\.\d{3}$} $figure] && abs($figure - $ratio) < 0.0015} \
        "figure $figure of $inst against the ratio [format %.4f $ratio] of the wire record"
  }
  check::note "datapath $path: derived $derived um, global $global um, left as wire_longer"
}
check::that {$longer > 0} "test case: no lane with a derived wire longer than its global wire"
set count [llength [lsearch -all -index 1 [dict values $left] wire_longer]]
check::that {[regexp -line {^\s*wire_longer\s+(\d+)\s*$} $report -> reported] && $reported == $count} \
    "report.txt gives no count of $count for wire_longer"
if {[dict size $arrays] == 0} {
  db::same [db::dump] $start "database against the start with every lane refused"
}
check::finish
