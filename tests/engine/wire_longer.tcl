set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin wire_longer
set work [check::workdir wire_longer]
set cells [snap::asap7_cells]

# an eight-bit lane whose bits lie at global placement beside their ports,
# and the ports in the order 4 5 6 7 0 1 2 3 up the west edge, 24 rows
# apart. An array keeps the bits in order, so it moves half of them away
# from their ports.
set order {4 5 6 7 0 1 2 3}
proc bit_row {bit} {
  return [expr {10 + 24 * [lsearch -exact $::order $bit]}]
}

proc place {prefix cell bit} {
  set row [expr {[bit_row $bit] - 1 + int(rand() * 3)}]
  set site [expr {2 + int(rand() * 24)}]
  return [list [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row]]
}

proc port_y {bit} {
  return [snap::row_y [bit_row $bit]]
}

proc build {name share} {
  global cells work
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * 200}] [expr {2160 + 270 * 200}]] [list wire_share $share]
  snap::asap7_rows 200 1080 1080 200
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  expr {srand(8)}
  lassign [derived::add_lane "" 8 place port_y -50] lane clock
  derived::add_clock $clock
  return [snap::write [file join $work $name.txt]]
}

# weights as the plan format defines them: 1 + 9c, c = (f P - S) / P held
# between 0 and 1, with f 0.05, P 300 ps and S -50 ps through every cell
# but the b registers (100 ps)
set weights {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach cell {a c n x} {
    dict set weights ${cell}_$bit [expr {1 + 9 * (0.05 * 300 + 50) / 300.0}]
  }
  dict set weights b_$bit 1.0
}

proc plan_of {name share} {
  global work
  set snapshot [build $name $share]
  set records [engine::records plan $snapshot [file join $work $name.plan] "sdp-plan 1"]
  foreach {type count} {array 10 part 9 cell 5 wire 3 left 4 slice 4} {
    records::expect_fields $records $type $count
  }
  set path [derived::path_of $records {a_0 b_7 n_4 x_3} $name]
  if {$path eq ""} {
    check::stop "$name: no single datapath holds the lane"
  }
  set wires [lsearch -all -inline -index 0 [records::of $records wire] $path]
  if {![check::equal [llength $wires] 1 "$name: wire records of the lane"]} {
    check::stop "$name: no wire figures to check"
  }
  lassign [lindex $wires 0] wire_path derived global
  if {![check::that {[check::is_number $derived] && [check::is_number $global] && $global > 0} \
      "$name: wire figures '$derived' and '$global'"]} {
    check::stop "$name: no wire figures to check"
  }
  return [dict create model [derived::model $snapshot] records $records path $path \
      derived $derived global $global]
}

# default share: the lane is refused and every slice cell is left as
# wire_longer with the ratio of the two figures
set refused [plan_of default 0.10]
set model [dict get $refused model]
set records [dict get $refused records]
set path [dict get $refused path]
set derived [dict get $refused derived]
set global [dict get $refused global]
set ratio [expr {$derived / $global}]
check::note "default: weighted wire $derived um derived, $global um at global placement, ratio [format %.3f $ratio]"
set own_global [derived::wire $model $weights {}]
check::that {abs($own_global - $global) <= 0.001 * $global + 0.002} \
    "default: global figure $global against [format %.3f $own_global] by the test's own count"
check::that {$derived > 1.1 * $global} "test case: derived figure $derived within 10% of the global $global"
check::equal [dict size [derived::arrays_of $records $path]] 0 "default: arrays of the refused lane"
check::that {[llength [records::of $records trial]] == 0} "default: a trial with no array placed"
set bits [dict get [derived::slice_bits $records] $path]
set left {}
foreach record [records::of $records left] {
  lassign $record inst left_path reason figure
  if {$left_path eq $path} {
    dict set left $inst [list $reason $figure]
  }
}
dict for {inst bit} $bits {
  if {![dict exists $left $inst]} {
    check::fail "default: slice cell $inst has no left record"
    continue
  }
  lassign [dict get $left $inst] reason figure
  check::equal $reason wire_longer "default: reason of $inst"
  check::that {[regexp {^\d+\.\d{3}$} $figure] && abs($figure - $ratio) < 0.0015} \
      "default: figure $figure of $inst against the ratio [format %.4f $ratio] of the wire record"
}

# a share above the ratio: the same lane gets its array, with the same
# figures, and the derived figure is the test's own count of that array
set share [expr {ceil(($ratio - 1) * 10 + 1) / 10.0}]
set placed [plan_of wide $share]
set records [dict get $placed records]
check::equal [dict get $placed global] $global "wire_share $share: global figure against the default share"
check::equal [dict get $placed derived] $derived "wire_share $share: derived figure against the default share"
set arrays [derived::arrays_of $records [dict get $placed path]]
if {[check::equal [dict size $arrays] 1 "wire_share $share: arrays of the lane"]} {
  set array [lindex [dict values $arrays] 0]
  set own_derived [derived::wire [dict get $placed model] $weights [derived::places $array]]
  check::that {abs($own_derived - $derived) <= 0.001 * $derived + 0.002} \
      "wire_share $share: derived figure $derived against [format %.3f $own_derived] by the test's own count on the array"
  derived::check_legal [dict get $placed model] $records "wire_share $share"
}
foreach record [records::of $records left] {
  if {[lindex $record 2] eq "wire_longer"} {
    check::fail "wire_share $share: [lindex $record 0] left as wire_longer"
  }
}

check::finish
