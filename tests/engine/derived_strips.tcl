set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin derived_strips
set work [check::workdir derived_strips]
set cells [snap::asap7_cells]

# A free lane of 16 bits packed four to a row pair at global placement: bit
# b sits in column b mod 4 of row pair b / 4, the columns running right to
# left in every other pair, with a and c on the pair's lower row and n, x
# and b on its upper row. Whole rows would stretch every bit over the
# footprint's width (1.07 times the global wire), so with wire_share 0 the
# lane is laid out in strips.
set width 16
set per_row 4
set column_sites 90
set first_row 30
set first_site 200

proc place {prefix cell bit} {
  global per_row column_sites first_row first_site
  set pair [expr {$bit / $per_row}]
  set column [expr {$bit % $per_row}]
  if {$pair % 2} {
    set column [expr {$per_row - 1 - $column}]
  }
  set row [expr {$first_row + 2 * $pair + ($cell in {a c} ? 0 : 1)}]
  set offset [dict get {a 0 c 24 n 0 x 8 b 16} $cell]
  set site [expr {$first_site + $column * $column_sites + $offset}]
  return [list [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row]]
}

proc port_y {bit} {
  global per_row first_row
  return [snap::row_y [expr {$first_row + 2 * ($bit / $per_row)}]]
}

snap::asap7_header strips [list 0 0 [expr {2160 + 54 * 800}] [expr {2160 + 270 * 100}]] {wire_share 0}
snap::asap7_rows 100 1080 1080 800
foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R INVx1_ASAP7_75t_R} {
  snap::add_master $cells $master
}
lassign [derived::add_lane "" $width place port_y -50] lane clock
derived::add_clock $clock
set snapshot [snap::write [file join $work strips.txt]]

set model [derived::model $snapshot]
set records [engine::records plan $snapshot [file join $work strips.plan] "sdp-plan 1"]
set path [derived::path_of $records {a_0 b_15} strips]
if {$path eq ""} {
  check::stop "strips: no single datapath holds the lane"
}
set bits [dict get [derived::slice_bits $records] $path]
set arrays [derived::arrays_of $records $path]
if {![check::equal [dict size $arrays] 1 "strips: arrays of the lane"]} {
  check::stop "strips: the lane has no array"
}
set id [lindex [dict keys $arrays] 0]
set array [dict get $arrays $id]
check::equal [dict get $array axis] sites "test case: axis of the lane's array (strips)"
derived::check_legal $model $records strips
derived::check_padding $model $records strips
derived::check_parts $model $records $id $bits $width strips

# each bit's extent on every row that it takes: cells and their padding
set site_width [dict get $model site_width]
set extent {}
set lowest {}
foreach cell [dict get $array cells] {
  lassign $cell inst x y
  if {![dict exists $bits $inst]} continue
  set bit [dict get $bits $inst]
  set row [lindex [derived::row_at $model $y] 0]
  set right [expr {$x + ([derived::sites_of $model $inst] + [derived::reserve $model $inst]) * $site_width}]
  set key [list $row $bit]
  if {[dict exists $extent $key]} {
    lassign [dict get $extent $key] low high
    dict set extent $key [list [expr {min($low, $x)}] [expr {max($high, $right)}]]
  } else {
    dict set extent $key [list $x $right]
  }
  if {![dict exists $lowest $bit] || $row < [dict get $lowest $bit]} {
    dict set lowest $bit $row
  }
}

# slices that share a row lie side by side in bit order, either way along it
set shared 0
foreach row [lsort -integer -unique [lmap key [dict keys $extent] {lindex $key 0}]] {
  set spans [lsort -real -index 1 [lmap key [dict keys $extent] {
    expr {[lindex $key 0] == $row ? [list [lindex $key 1] {*}[dict get $extent $key]] : [continue]}
  }]]
  if {[llength $spans] < 2} continue
  incr shared
  set order [lmap span $spans {lindex $span 0}]
  check::that {$order eq [lsort -integer $order] || $order eq [lsort -integer -decreasing $order]} \
      "strips: bits along row $row in the order $order"
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] before - before_right
    lassign [lindex $spans $i] bit left
    check::that {$left >= $before_right} "strips: bit $bit overlaps bit $before on row $row"
  }
}
check::that {$shared > 0} "test case: no row holds two slices"

# strips follow the bits up the rows, and a bit that starts the next strip
# lies at the end of the row where the bit before it ended (serpentine),
# within a quarter of the array's width
proc span_of {extent bit} {
  set low ""
  set high ""
  set rows {}
  dict for {key value} $extent {
    if {[lindex $key 1] != $bit} continue
    lappend rows [lindex $key 0]
    lassign $value x0 x1
    set low [expr {$low eq "" ? $x0 : min($low, $x0)}]
    set high [expr {$high eq "" ? $x1 : max($high, $x1)}]
  }
  return [list $low $high $rows]
}
lassign [dict get $array box] box_x0 - box_x1
set turns 0
for {set bit 1} {$bit < $width} {incr bit} {
  set before [expr {$bit - 1}]
  if {![dict exists $lowest $bit] || ![dict exists $lowest $before]} {
    check::fail "strips: bit $before or $bit has no array cell"
    continue
  }
  check::that {[dict get $lowest $bit] >= [dict get $lowest $before]} \
      "strips: bit $bit starts on row [dict get $lowest $bit], below bit $before"
  lassign [span_of $extent $before] a0 a1 a_rows
  lassign [span_of $extent $bit] b0 b1 b_rows
  set common 0
  foreach row $b_rows {
    if {$row in $a_rows} {
      set common 1
    }
  }
  if {$common} continue
  incr turns
  set gap [expr {max(0, $b0 - $a1, $a0 - $b1)}]
  check::that {4 * $gap <= $box_x1 - $box_x0} \
      "strips: bit $bit starts the next strip [expr {$gap / 1000.0}] um along the row from where bit $before ends"
}
check::that {$turns > 0} "test case: the slices take a single strip"

set wires [lsearch -all -inline -index 0 [records::of $records wire] $path]
if {[check::equal [llength $wires] 1 "strips: wire records of the lane"]} {
  lassign [lindex $wires 0] - derived global
  check::note "weighted wire $derived um on the array, $global um at global placement"
}
check::finish
