set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin derived_fold
set work [check::workdir derived_fold]
set cells [snap::asap7_cells]
set macros [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_64x28.lef]]
expr {srand(3)}

# an eight-bit lane whose global placement lies below and above a
# fakeram7_64x28 with a 1 um halo. The macro and its halo cut rows 36 to 65
# over sites 131 to 439, wider than the lane, so bits 0 to 3 lie in the
# band below the cut and bits 4 to 7 in the band above it.
set row_count 100
set row_sites 600
set macro_x [snap::site_x 150]
set macro_y [snap::row_y 40]
set halo 1000
set lane_rows {{24 35} {66 77}}

proc place {prefix cell bit} {
  global lane_rows
  lassign [lindex $lane_rows [expr {$bit / 4}]] low high
  set row [expr {$low + 3 * ($bit % 4) + int(rand() * 3)}]
  set site [expr {180 + int(rand() * 200)}]
  if {$cell eq "a" && $bit == 0} {
    set site 180
  }
  return [list [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row]]
}

proc port_y {bit} {
  global lane_rows
  lassign [lindex $lane_rows [expr {$bit / 4}]] low high
  return [snap::row_y [expr {$low + 3 * ($bit % 4) + 1}]]
}

proc build {name} {
  global cells macros work row_count row_sites macro_x macro_y halo
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $row_sites}] [expr {2160 + 270 * $row_count}]]
  foreach {corner role} {slow slow fast fast} {
    snap::add liberty $corner $role [file join [snap::asap7_dir] lib NLDM fakeram7_64x28.lib]
  }
  snap::asap7_rows $row_count 1080 1080 $row_sites
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add_master $macros fakeram7_64x28
  snap::add halo ram $halo $halo $halo $halo
  snap::add inst ram fakeram7_64x28 $macro_x $macro_y N firm
  lassign [derived::add_lane "" 8 place port_y -50] lane clock
  derived::add_clock $clock
  return [snap::write [file join $work $name.txt]]
}

set snapshot [build fold]
set model [derived::model $snapshot]
set records [engine::records plan $snapshot [file join $work fold.plan] "sdp-plan 1"]
foreach {type count} {array 10 part 9 cell 5 displace 5 wire 3 left 4 slice 4 band 5} {
  records::expect_fields $records $type $count
}

# the premise: the cut separates two bands over the lane's sites
set macro_box [list [expr {$macro_x - $halo}] [expr {$macro_y - $halo}] \
    [expr {$macro_x + 14630 + $halo}] [expr {$macro_y + 6000 + $halo}]]
set bands [derived::bands $records]
set below ""
set above ""
dict for {id band} $bands {
  set box [derived::band_box $model $band]
  lassign $box bx0 by0 bx1 by1
  if {$bx0 <= [snap::site_x 180] && [snap::site_x 400] <= $bx1} {
    if {$by1 <= [lindex $macro_box 1]} {
      set below $id
    } elseif {$by0 >= [lindex $macro_box 3]} {
      set above $id
    }
  }
}
check::that {$below ne "" && $above ne ""} "test case: no bands below and above the macro over the lane's sites ($bands)"

set path [derived::path_of $records {a_0 b_7 n_3 x_4} fold]
if {$path eq ""} {
  check::stop "fold: no single datapath holds the lane"
}
set bits [dict get [derived::slice_bits $records] $path]
set arrays [derived::arrays_of $records $path]
if {![check::equal [dict size $arrays] 1 "fold: arrays of the lane"]} {
  check::stop "fold: left records of the lane: [lsearch -all -inline -index 1 [records::of $records left] $path]"
}
set id [lindex [dict keys $arrays] 0]
set array [dict get $arrays $id]
derived::check_legal $model $records fold
derived::check_padding $model $records fold
set parts [derived::check_parts $model $records $id $bits 8 fold]

# two parts, below the cut and then above it, none over the macro
if {[check::equal [llength $parts] 2 "fold: parts of array $id"]} {
  check::equal [lindex $parts 0 1] $below "fold: band of part 0"
  check::equal [lindex $parts 1 1] $above "fold: band of part 1"
}
foreach part $parts {
  check::that {![sites::overlap [lindex $part 2] $macro_box]} \
      "fold: part [lindex $part 0] box [lindex $part 2] meets the macro and its halo $macro_box"
}
check::that {![derived::inside [dict get $array box] [derived::band_box $model [dict get $bands [dict get $array band]]]]} \
    "fold: the box of array $id lies inside one band, so it does not fold"

# bit order runs up the rows across the fold
set rows [derived::rows_by_bit $model $array $bits]
set previous -1
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $rows $bit]} {
    check::fail "fold: bit $bit has no array cell"
    continue
  }
  set taken [dict get $rows $bit]
  check::that {[lindex $taken 0] > $previous} "fold: bit $bit on rows $taken, not above row $previous"
  set previous [lindex $taken end]
}
check::note "rows by bit: $rows"
set placed [derived::places $array]
dict for {inst bit} $bits {
  check::that {[dict exists $placed $inst]} "fold: slice cell $inst of bit $bit is not in the array"
}

check::finish
