set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

# SDP_RULE `mirror` checks the choice of mirrored copies and the legality
# of both lanes, `pins` that every cell lies within one row of its pin
set rule [check::env SDP_RULE]
check::begin derived_${rule}
set work [check::workdir derived_${rule}]
set cells [snap::asap7_cells]
set rams [dict merge \
    [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_256x32.lef]] \
    [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_256x34.lef]]]

# two read lanes of one structure, each the read data of a fakeram7_256x32
# through an XOR with a key register into a result register. Lane 1's
# cells, ports and SRAM are the mirror images of lane 0's at global
# placement, about the vertical line through the core's centre (`vertical`)
# or about a row boundary (`row`). In `blocked` a fakeram7_256x34 stands
# 5 um right of lane 1's SRAM, where the image of lane 0's array would lie,
# and lane 1 lies in that channel. Taps follow the kit's pattern: a tap
# every 926 sites (50 um) in N rows, offset by 463 sites (25 um) in FS rows,
# and end caps, none under a macro.
set sites 1200
set ram_width 8360
set ram_height 42000
set halo 1000
set lane_width 32

proc ram_pin_y {bit} {
  return [expr {60 + 528 * $bit}]
}

proc add_taps {rows boxes} {
  for {set row 0} {$row < $rows} {incr row} {
    set y [snap::row_y $row]
    set offset [expr {$row % 2 ? 613 : 150}]
    set places [list 0 [expr {$::sites - 2}]]
    for {set site $offset} {$site < $::sites - 2} {incr site 926} {
      lappend places $site
    }
    foreach site $places {
      set box [list [snap::site_x $site] $y [snap::site_x [expr {$site + 2}]] [expr {$y + 270}]]
      set free 1
      foreach macro $boxes {
        if {[sites::overlap $box $macro]} {
          set free 0
        }
      }
      if {$free} {
        snap::add inst tap_${row}_$site TAPCELL_ASAP7_75t_R [lindex $box 0] $y [snap::row_orient $row] locked
      }
    }
  }
}

# one read lane; PLACES maps a cell to {site row} at global placement, and
# the lane's ports lie at PORT_X on the rows of their pins
proc add_read_lane {lane ram places port_x side slack} {
  global lane_width
  set cells {}
  set clock {}
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    set p l${lane}_
    lassign [dict get $places ${p}port_$bit] port_y
    snap::add port ${p}key\[$bit\] input $port_x $port_y $side
    snap::add port ${p}rd\[$bit\] output $port_x [expr {$port_y + 100}] $side
    foreach cell {k x r} master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} {
      lassign [dict get $places ${p}${cell}_$bit] site row
      snap::add inst ${p}${cell}_$bit $master [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row] placed
      lappend cells ${p}${cell}_$bit
    }
    snap::add net ${p}key$bit signal - ${p}key\[$bit\] ${p}k_$bit D
    snap::add net ${p}kq$bit signal ${p}k_$bit QN ${p}x_$bit B
    snap::add net ${p}ro$bit signal $ram rd_out\[$bit\] ${p}x_$bit A
    snap::add net ${p}d$bit signal ${p}x_$bit Y ${p}r_$bit D
    snap::add net ${p}rd$bit signal ${p}r_$bit QN - ${p}rd\[$bit\]
    lappend clock ${p}k_$bit CLK ${p}r_$bit CLK
    snap::add slack func_slow ${p}r_$bit D $slack 12 core_clock
    snap::add slack func_fast ${p}r_$bit D 35 8 core_clock
    snap::add slack func_slow ${p}k_$bit D 60 20 core_clock
    snap::add slack func_fast ${p}k_$bit D 120 15 core_clock
    snap::add slack func_slow - ${p}rd\[$bit\] 100 30 core_clock
    snap::add slack func_fast - ${p}rd\[$bit\] 150 25 core_clock
    foreach cell {k x} {
      snap::add islack func_slow ${p}${cell}_$bit $slack
    }
  }
  return [list $cells $clock]
}

# lane 0 at global placement: each bit's cells in a row within three rows
# of its pin, at random sites from LOW to HIGH
proc lane0_places {ram_row low high} {
  set places {}
  for {set bit 0} {$bit < $::lane_width} {incr bit} {
    set pin_row [expr {$ram_row + int([ram_pin_y $bit] / 270)}]
    dict set places l0_port_$bit [list [expr {[snap::row_y $ram_row] + [ram_pin_y $bit]}]]
    foreach cell {k x r} span {20 9 20} {
      set row [expr {$pin_row - 3 + int(rand() * 7)}]
      dict set places l0_${cell}_$bit [list [expr {$low + int(rand() * ($high - $low - $span))}] $row]
    }
  }
  return $places
}

proc build {name layout} {
  global cells rams work sites ram_width ram_height halo
  set row_count [expr {$layout eq "row" ? 360 : 200}]
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $sites}] [expr {2160 + 270 * $row_count}]]
  foreach master {fakeram7_256x32 fakeram7_256x34} {
    foreach {corner role} {slow slow fast fast} {
      snap::add liberty $corner $role [file join [snap::asap7_dir] lib NLDM $master.lib]
    }
  }
  snap::asap7_rows $row_count 1080 1080 $sites
  foreach master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add_master $rams fakeram7_256x32
  expr {srand(15)}

  set ram_row 20
  set ram0_x [snap::site_x 300]
  set ram0_y [snap::row_y $ram_row]
  set places [lane0_places $ram_row 100 281]
  set spans {k 20 x 9 r 20}
  set macros [list [list ram0 fakeram7_256x32 $ram0_x $ram0_y N]]
  if {$layout in {vertical blocked}} {
    # mirror about x = core centre: site s of width w goes to sites - s - w
    set ram1_x [expr {2 * [snap::site_x [expr {$sites / 2}]] - $ram0_x - $ram_width}]
    lappend macros [list ram1 fakeram7_256x32 $ram1_x $ram0_y FN]
    foreach bit [lsort -integer -unique [lmap {key value} $places {lindex [split $key _] end}]] {
      dict set places l1_port_$bit [dict get $places l0_port_$bit]
      foreach cell {k x r} {
        lassign [dict get $places l0_${cell}_$bit] site row
        dict set places l1_${cell}_$bit [list [expr {$sites - $site - [dict get $spans $cell]}] $row]
      }
    }
    if {$layout eq "blocked"} {
      snap::add_master $rams fakeram7_256x34
      lappend macros [list blocker fakeram7_256x34 [snap::site_x 1030] $ram0_y N]

      # lane 1 in the 5 um channel between its SRAM and the blocker
      set low [expr {int(ceil(($ram1_x + $ram_width + $halo - 1080) / 54.0))}]
      set high [expr {int(([snap::site_x 1030] - $halo - 1080) / 54)}]
      dict for {key value} $places {
        if {[string match l1_port_* $key]} continue
        lassign [split $key _] lane cell bit
        if {$lane ne "l1"} continue
        set row [lindex $value 1]
        dict set places $key [list [expr {$low + int(rand() * ($high - $low - [dict get $spans $cell]))}] $row]
      }
    }
    set port1 [list [expr {2160 + 54 * $sites}] E]
  } else {
    # mirror about the row boundary above ROW_MID: row r goes to 2 mid - 1 - r
    set mid 180
    set ram1_y [expr {2 * [snap::row_y $mid] - $ram0_y - $ram_height}]
    lappend macros [list ram1 fakeram7_256x32 $ram0_x $ram1_y FS]
    foreach bit [lsort -integer -unique [lmap {key value} $places {lindex [split $key _] end}]] {
      lassign [dict get $places l0_port_$bit] port_y
      dict set places l1_port_$bit [list [expr {2 * [snap::row_y $mid] - $port_y}]]
      foreach cell {k x r} {
        lassign [dict get $places l0_${cell}_$bit] site row
        dict set places l1_${cell}_$bit [list $site [expr {2 * $mid - 1 - $row}]]
      }
    }
    set port1 {0 W}
  }

  set boxes {}
  foreach macro $macros {
    lassign $macro inst master x y orient
    set width [expr {round([dict get $rams $master width] * 1000)}]
    set height [expr {round([dict get $rams $master height] * 1000)}]
    snap::add halo $inst $halo $halo $halo $halo
    snap::add inst $inst $master $x $y $orient firm
    lappend boxes [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
  }
  add_taps $row_count $boxes

  lassign [add_read_lane 0 ram0 $places 0 W -60] lane0 clock0
  lassign [add_read_lane 1 ram1 $places {*}$port1 -50] lane1 clock1
  snap::add port clk input 0 [snap::row_y 10] W
  snap::add net clk clock - clk ram0 clk ram1 clk {*}$clock0 {*}$clock1
  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
  return [snap::write [file join $work $name.txt]]
}

# every cell of a lane's array within one row of its own pin
proc near_pins {model array bits ram label} {
  set far 0
  foreach cell [dict get $array cells] {
    lassign $cell inst x y
    if {![dict exists $bits $inst]} continue
    set bit [dict get $bits $inst]
    lassign [derived::point $model $ram rd_out\[$bit\] {}] px py
    set dy [expr {abs($y + 135 - $py)}]
    if {$dy > 270} {
      incr far
      if {$far <= 4} {
        check::fail "$label: $inst of bit $bit is [expr {$dy / 1000.0}] um from its pin"
      }
    }
  }
  check::equal $far 0 "$label: cells more than one row from their pins"
}

proc lane_array {records model lane label} {
  set path [derived::path_of $records [list l${lane}_k_0 l${lane}_x_5 l${lane}_r_31] "$label, lane $lane"]
  if {$path eq ""} {
    return ""
  }
  set bits [dict get [derived::slice_bits $records] $path]
  set arrays [derived::arrays_of $records $path]
  if {![check::equal [dict size $arrays] 1 "$label: arrays of lane $lane"]} {
    set left [lsearch -all -inline -index 1 [records::of $records left] $path]
    check::note "$label: lane $lane left: [lrange $left 0 2]"
    return ""
  }
  set id [lindex [dict keys $arrays] 0]
  set array [dict get $arrays $id]
  derived::check_parts $model $records $id $bits $::lane_width "$label, lane $lane"
  set placed [derived::places $array]
  dict for {inst bit} $bits {
    if {![dict exists $placed $inst]} {
      check::fail "$label: slice cell $inst of lane $lane is not in its array"
    }
  }
  return [list $array $bits]
}

foreach layout {vertical blocked row} {
  set snapshot [build $layout $layout]
  set model [derived::model $snapshot]
  set records [engine::records plan $snapshot [file join $work $layout.plan] "sdp-plan 1"]
  foreach {type count} {array 10 part 9 cell 5 displace 5 wire 3 left 4 slice 4} {
    records::expect_fields $records $type $count
  }
  derived::check_legal $model $records $layout
  derived::check_padding $model $records $layout
  lassign [lane_array $records $model 0 $layout] array0 bits0
  lassign [lane_array $records $model 1 $layout] array1 bits1
  if {$array0 eq "" || $array1 eq ""} continue
  check::note "$layout: lane 0 mirror [dict get $array0 mirror], lane 1 mirror [dict get $array1 mirror]"
  if {$rule eq "pins"} {
    near_pins $model $array0 $bits0 ram0 "$layout, lane 0"
    near_pins $model $array1 $bits1 ram1 "$layout, lane 1"
    continue
  }
  check::equal [dict get $array0 mirror] none "$layout: mirror of lane 0, placed first"

  set places0 [derived::places $array0]

  # premises: in `blocked` the image of lane 0's array about the vertical
  # line meets the blocker, and in `row` its image about the row boundary
  # meets a tap
  set axis [snap::site_x [expr {$sites / 2}]]
  set hits 0
  dict for {inst place} $places0 {
    lassign $place x y
    set width [derived::width $model $inst]
    if {$layout eq "row"} {
      set image [list $x [expr {2 * [snap::row_y 180] - $y - 270}] [expr {$x + $width}] [expr {2 * [snap::row_y 180] - $y}]]
    } else {
      set image [list [expr {2 * $axis - $x - $width}] $y [expr {2 * $axis - $x}] [expr {$y + 270}]]
    }
    foreach obstacle [dict get $model obstacles] {
      lassign $obstacle what box
      if {($layout eq "blocked" && $what eq "macro blocker") || ($layout eq "row" && [string match "locked tap_*" $what])} {
        if {[sites::overlap $image $box]} {
          incr hits
          break
        }
      }
    }
  }
  if {$layout in {blocked row}} {
    check::that {$hits > 0} "test case: no cell of lane 0's array has its image on the obstacle in $layout"
    check::note "$layout: $hits lane 0 cells have their image on the obstacle"
  }
  # a copy puts each slice on the images of the other lane's rows for it
  set rows0 [derived::rows_by_bit $model $array0 $bits0]
  set rows1 [derived::rows_by_bit $model $array1 $bits1]
  set moved {}
  dict for {bit rows} $rows1 {
    set images [expr {[dict exists $rows0 $bit] ? [dict get $rows0 $bit] : {}}]
    if {$layout eq "row"} {
      set images [lmap row $images {expr {2 * 180 - 1 - $row}}]
    }
    foreach row $rows {
      if {$row ni $images} {
        lappend moved "bit $bit on row $row, not on an image of [lsort -integer $images]"
      }
    }
  }
  set mirrored 0
  foreach cell [dict get $array1 cells] {
    if {[lindex $cell 3] in {FN S}} {
      incr mirrored
    }
  }
  set count [llength [dict get $array1 cells]]
  switch $layout {
    vertical {
      check::equal [dict get $array1 mirror] y "vertical: mirror of lane 1, whose image is legal"
      check::equal $mirrored $count "vertical: lane 1 cells in FN or S of $count"
      check::equal $moved {} "vertical: lane 1 rows against lane 0's"
    }
    blocked {
      check::that {[dict get $array1 mirror] ni {y xy}} \
          "blocked: lane 1 is mirrored [dict get $array1 mirror] about a vertical line where the image meets the blocker"
      check::equal $mirrored 0 "blocked: lane 1 cells in FN or S"
    }
    row {
      check::equal [dict get $array1 mirror] x "row: mirror of lane 1, whose image about the row boundary is legal"
      check::equal $mirrored 0 "row: lane 1 cells in FN or S, mirrored about a row boundary"
      check::equal $moved {} "row: lane 1 rows against the images of lane 0's"
    }
  }
}

check::finish
