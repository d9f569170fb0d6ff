set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites plan extract} {
  source [file join $tests lib $library.tcl]
}

check::begin wire_guard
set work [check::workdir wire_guard]
set cells [snap::asap7_cells]

proc span {master} {
  return [expr {int(ceil([dict get $::cells $master width] * 1000 / 54.0 - 1e-9))}]
}

# one 300 ps clock: the capture registers ENDS fail by 50 ps, the launch
# registers STARTS and the output ports OUTPUTS pass, and every cell of LANE
# has the same slack, so that any weighting by slack leaves the nets equal
proc add_timing {ends starts outputs lane} {
  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
  foreach inst $ends {
    snap::add slack func_slow $inst D -50 12 core_clock
    snap::add slack func_fast $inst D 35 8 core_clock
  }
  foreach inst $starts {
    snap::add slack func_slow $inst D 60 20 core_clock
    snap::add slack func_fast $inst D 120 15 core_clock
  }
  foreach port $outputs {
    snap::add slack func_slow - $port 100 30 core_clock
    snap::add slack func_fast - $port 150 25 core_clock
  }
  foreach inst $lane {
    snap::add islack func_slow $inst -50
  }
}

# a four-bit lane: da and dc registers into a NAND per bit, a ripple chain
# of NANDs across the bits, and q registers, with every port on the left
# edge. Its cells lie scattered over six pockets of three rows by 24 sites.
# When the region is full, hard blockages cover every row left of far_site
# except the pockets, so each pocket is a band of its own.
set pockets {{20 22 0 23} {20 22 40 63} {28 30 0 23} {28 30 40 63} {36 38 0 23} {36 38 40 63}}
set free_rows 60
set free_sites 800
set far_site 500
set free_cells {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach cell {a c n x b} {
    lappend free_cells ${cell}_$bit
  }
}

proc free_lane {name guard full} {
  global cells work pockets free_rows free_sites far_site
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $free_sites}] [expr {2160 + 270 * $free_rows}]] \
      [list wire_guard $guard search_rows 8 search_sites 60 array_method grid]
  snap::asap7_rows $free_rows 1080 1080 $free_sites
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    snap::add_master $cells $master
  }

  if {$full} {
    for {set row 0} {$row < $free_rows} {incr row} {
      set from 0
      foreach pocket [lsort -integer -index 2 $pockets] {
        lassign $pocket row_low row_high site_low site_high
        if {$row < $row_low || $row > $row_high} continue
        if {$site_low > $from} {
          snap::add blockage [snap::site_x $from] [snap::row_y $row] [snap::site_x $site_low] \
              [snap::row_y [expr {$row + 1}]] hard
        }
        set from [expr {$site_high + 1}]
      }
      snap::add blockage [snap::site_x $from] [snap::row_y $row] [snap::site_x $far_site] \
          [snap::row_y [expr {$row + 1}]] hard
    }
  }

  expr {srand(11)}
  snap::add port clk input 0 [snap::row_y 29] W
  set clock [list - clk]
  lassign {} ends starts outputs
  for {set bit 0} {$bit < 4} {incr bit} {
    set y [snap::row_y [expr {21 + 5 * $bit}]]
    snap::add port da\[$bit\] input 0 [expr {$y + 40}] W
    snap::add port dc\[$bit\] input 0 [expr {$y + 120}] W
    snap::add port q\[$bit\] output 0 [expr {$y + 200}] W
    set chain [expr {$bit == 0 ? "INVx1_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
    foreach cell {a c n x b} master [list DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
                                          NAND2x1_ASAP7_75t_R $chain DFFHQNx1_ASAP7_75t_R] {
      lassign [lindex $pockets [expr {int(rand() * [llength $pockets])}]] row_low row_high site_low site_high
      set row [expr {$row_low + int(rand() * ($row_high - $row_low + 1))}]
      set room [expr {$site_high - $site_low + 2 - [span $master]}]
      set site [expr {$site_low + int(rand() * $room)}]
      snap::add inst ${cell}_$bit $master [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row] placed
    }
    snap::add net da$bit signal - da\[$bit\] a_$bit D
    snap::add net dc$bit signal - dc\[$bit\] c_$bit D
    snap::add net aq$bit signal a_$bit QN n_$bit A
    snap::add net cq$bit signal c_$bit QN n_$bit B
    snap::add net n$bit signal n_$bit Y x_$bit A
    set sinks [list b_$bit D]
    if {$bit < 3} {
      lappend sinks x_[expr {$bit + 1}] B
    }
    snap::add net x$bit signal x_$bit Y {*}$sinks
    snap::add net q$bit signal b_$bit QN - q\[$bit\]
    lappend clock a_$bit CLK c_$bit CLK b_$bit CLK
    lappend ends b_$bit
    lappend starts a_$bit c_$bit
    lappend outputs q\[$bit\]
  }
  snap::add net clk clock {*}$clock
  add_timing $ends $starts $outputs $::free_cells
  return [snap::write [file join $work $name.txt]]
}

# anchored lanes: the read data of a fakeram7_256x32 through an XOR with a
# key register into a capture register, key and result ports on the left
# edge. In the spread layout the cells lie scattered over the core, and in
# the ports layout beside their ports, far from the SRAM.
set ram_cells [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_256x32.lef]]
set ram_rows 180
set ram_sites 1200
set ram_x [snap::site_x 1000]
set ram_y [snap::row_y 20]
set ram_lane {}
for {set bit 0} {$bit < 32} {incr bit} {
  foreach cell {k x r} {
    lappend ram_lane ${cell}_$bit
  }
}

proc anchored_lane {name guard layout} {
  global cells ram_cells work ram_rows ram_sites ram_x ram_y
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $ram_sites}] [expr {2160 + 270 * $ram_rows}]] \
      [list wire_guard $guard search_sites 100 array_method grid]
  foreach {corner role} {slow slow fast fast} {
    snap::add liberty $corner $role [file join [snap::asap7_dir] lib NLDM fakeram7_256x32.lib]
  }
  snap::asap7_rows $ram_rows 1080 1080 $ram_sites
  foreach master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add_master $ram_cells fakeram7_256x32
  snap::add halo ram 2000 2000 2000 2000
  snap::add inst ram fakeram7_256x32 $ram_x $ram_y N firm

  expr {srand(5)}
  snap::add port clk input 0 [snap::row_y 40] W
  set clock [list - clk ram clk]
  lassign {} ends starts outputs
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin_y [expr {$ram_y + 60 + 528 * $bit}]
    set pin_row [expr {($pin_y - 1080) / 270}]
    snap::add port key\[$bit\] input 0 $pin_y W
    snap::add port rd\[$bit\] output 0 [expr {$pin_y + 100}] W
    foreach cell {k x r} master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} {
      if {$layout eq "spread"} {
        set row [expr {int(rand() * $ram_rows)}]
        set site [expr {200 + int(rand() * 700)}]
      } else {
        set row [expr {max(0, $pin_row - 6 + int(rand() * 13))}]
        set site [expr {int(rand() * 150)}]
      }
      snap::add inst ${cell}_$bit $master [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row] placed
    }
    snap::add net key$bit signal - key\[$bit\] k_$bit D
    snap::add net kq$bit signal k_$bit QN x_$bit B
    snap::add net ro$bit signal ram rd_out\[$bit\] x_$bit A
    snap::add net d$bit signal x_$bit Y r_$bit D
    snap::add net rd$bit signal r_$bit QN - rd\[$bit\]
    lappend clock k_$bit CLK r_$bit CLK
    lappend ends r_$bit
    lappend starts k_$bit
    lappend outputs rd\[$bit\]
  }
  snap::add net clk clock {*}$clock
  add_timing $ends $starts $outputs $::ram_lane
  return [snap::write [file join $work $name.txt]]
}

# pin centres and signal nets of a snapshot, for the test's own wire figures
proc wire_model {snapshot} {
  set records [records::read $snapshot "sdp-snapshot 1"]
  set masters {}
  foreach master [records::of $records master] {
    lassign $master name class width height
    dict set masters $name [dict create width $width height $height pins {}]
  }
  foreach rect [records::of $records mrect] {
    lassign $rect master pin layer rx0 ry0 rx1 ry1
    if {![dict exists $masters $master pins $pin]} {
      dict set masters $master pins $pin [list $rx0 $ry0 $rx1 $ry1]
    }
  }
  set insts {}
  foreach inst [records::of $records inst] {
    lassign $inst name master x y orient
    dict set insts $name [list $master $x $y $orient]
  }
  set ports {}
  foreach port [records::of $records port] {
    lassign $port name direction x y
    dict set ports $name [list $x $y]
  }
  set nets {}
  foreach net [records::of $records net] {
    if {[lindex $net 1] eq "signal"} {
      dict set nets [lindex $net 0] [lrange $net 2 end]
    }
  }
  return [dict create masters $masters insts $insts ports $ports nets $nets]
}

proc pin_point {model inst pin places} {
  if {$inst eq "-"} {
    return [dict get $model ports $pin]
  }
  lassign [dict get $model insts $inst] master x y orient
  if {[dict exists $places $inst]} {
    lassign [dict get $places $inst] x y orient
  }
  set data [dict get $model masters $master]
  if {![dict exists $data pins $pin]} {
    check::stop "test case: master $master has no shape for pin $pin"
  }
  lassign [sites::place_rect [dict get $data pins $pin] [dict get $data width] [dict get $data height] \
      $x $y $orient] px0 py0 px1 py1
  return [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]]
}

# half-perimeter length of the signal nets on the cells of LANE, with PLACES
# (inst to x y orient) over the global placement
proc wire {model lane places} {
  set total 0.0
  dict for {net pins} [dict get $model nets] {
    set touched 0
    foreach {inst pin} $pins {
      if {[dict exists $lane $inst]} {
        set touched 1
        break
      }
    }
    if {!$touched} continue
    set xs {}
    set ys {}
    foreach {inst pin} $pins {
      lassign [pin_point $model $inst $pin $places] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set total [expr {$total + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  return $total
}

# the plan of a snapshot, with the lane's datapath found by the lane's cells
proc plan_of {snapshot lane_cells label} {
  global work
  set name [file rootname [file tail $snapshot]]
  set records [engine::records plan $snapshot [file join $work $name.plan] "sdp-plan 1"]
  foreach {type count} {array 10 cell 5 left 4 datapath 8 slice 4 shared 2} {
    records::expect_fields $records $type $count
  }
  set paths [ex::datapaths $records]
  set found {}
  dict for {id path} $paths {
    foreach slice [dict get $path slices] {
      if {[lindex $slice 1] in $lane_cells} {
        dict set found $id 1
      }
    }
  }
  if {[dict size $found] != 1} {
    check::stop "$label: the lane's cells are slices of [dict size $found] datapaths, expected one"
  }
  set id [lindex [dict keys $found] 0]
  set path [dict get $paths $id]
  set arrays [dict filter [plan::arrays $records] script {array data} {
    expr {[dict get $data datapath] eq $id}
  }]
  set left {}
  foreach record [records::of $records left] {
    lassign $record inst datapath reason figure
    if {$datapath eq $id} {
      dict set left $inst [list $reason $figure]
    }
  }
  return [dict create records $records id $id slices [lmap slice [dict get $path slices] {lindex $slice 1}] \
      shared [dict get $path shared] arrays $arrays left $left label $label]
}

# slice and shared cells of the lane as a dict
proc lane_cells {plan} {
  set cells {}
  foreach inst [concat [dict get $plan slices] [dict get $plan shared]] {
    dict set cells $inst 1
  }
  return $cells
}

# array cells of the lane as a dict of inst to x y orient
proc placed_cells {plan} {
  set places {}
  dict for {array data} [dict get $plan arrays] {
    foreach cell [dict get $data cells] {
      lassign $cell inst x y orient
      dict set places $inst [list $x $y $orient]
    }
  }
  return $places
}

proc same_places {got want label} {
  set differ {}
  foreach inst [lsort -unique [concat [dict keys $got] [dict keys $want]]] {
    set got_place [expr {[dict exists $got $inst] ? [dict get $got $inst] : "none"}]
    set want_place [expr {[dict exists $want $inst] ? [dict get $want $inst] : "none"}]
    if {$got_place ne $want_place} {
      lappend differ "$inst at $got_place, not $want_place"
    }
  }
  if {[llength $differ] > 0} {
    check::fail "$label: [llength $differ] cells differ: [join [lrange $differ 0 4] {; }]"
  }
}

# the lane has one array that holds every slice cell; returns the array or ""
proc kept_array {plan} {
  set label [dict get $plan label]
  if {![check::equal [dict size [dict get $plan arrays]] 1 "$label: arrays of the lane"]} {
    return ""
  }
  set places [placed_cells $plan]
  foreach inst [dict get $plan slices] {
    check::that {[dict exists $places $inst]} "$label: slice cell $inst is in no array"
    if {[dict exists $plan left $inst]} {
      check::fail "$label: slice cell $inst is left as [dict get $plan left $inst]"
    }
  }
  return [lindex [dict values [dict get $plan arrays]] 0]
}

# the lane has no array and every cell of it is left
proc left_lane {plan} {
  set label [dict get $plan label]
  set lane [concat [dict get $plan slices] [dict get $plan shared]]
  check::equal [dict size [dict get $plan arrays]] 0 "$label: arrays of the lane"
  foreach cell [records::of [dict get $plan records] cell] {
    if {[lindex $cell 1] in $lane} {
      check::fail "$label: lane cell [lindex $cell 1] is placed in array [lindex $cell 0]"
    }
  }
  set widest 0
  foreach band [records::of [dict get $plan records] band] {
    lassign $band id bx0 bx1
    set widest [expr {max($widest, ($bx1 - $bx0) / 54)}]
  }
  foreach inst $lane {
    if {![dict exists $plan left $inst]} {
      check::fail "$label: lane cell $inst has no left record"
      continue
    }
    lassign [dict get $plan left $inst] reason figure
    if {$inst in [dict get $plan shared]} {
      check::that {$reason in {no_fit shared_cell}} "$label: shared cell $inst left as $reason"
      continue
    }
    check::equal $reason no_fit "$label: reason of slice cell $inst"
    check::that {[string is integer -strict $figure] && $figure > 0 && $figure <= $widest} \
        "$label: no_fit figure $figure of $inst is not a band width of at most $widest sites"
  }
}

# full region: a far array without the guard, no_fit with it

set snapshot [free_lane full_0 0 1]
set model [wire_model $snapshot]
set unguarded [plan_of $snapshot $free_cells "full region, wire_guard 0"]
set gp_wire [wire $model [lane_cells $unguarded] {}]
set array [kept_array $unguarded]
if {$array ne ""} {
  lassign [dict get $array box] ax0 ay0
  check::that {$ax0 >= [snap::site_x $far_site]} \
      "full region, wire_guard 0: array box [dict get $array box] starts left of site $far_site, in the full region"
  set far_wire [wire $model [lane_cells $unguarded] [placed_cells $unguarded]]
  check::note "full region: wire [expr {round($gp_wire)}] at global placement, [expr {round($far_wire)}] in the array at $ax0 $ay0"
}

# no pocket holds the padded lane, and right of far_site every port net is
# at least that long
set padded 0
foreach inst [dict get $unguarded slices] {
  set width [span [lindex [dict get $model insts $inst] 0]]
  incr padded [expr {$width + max(1, int(ceil(0.2 * $width - 1e-9)))}]
}
foreach pocket $pockets {
  lassign $pocket row_low row_high site_low site_high
  check::that {($row_high - $row_low + 1) * ($site_high - $site_low + 1) < $padded} \
      "test case: pocket $pocket holds the $padded padded sites of the lane"
}
set port_nets 0
dict for {net pins} [dict get $model nets] {
  if {"-" in [lmap {inst pin} $pins {set inst}]} {
    incr port_nets
  }
}
set bound [expr {$port_nets * [snap::site_x $far_site]}]
check::that {$bound > 2 * $gp_wire} \
    "test case: $port_nets port nets right of site $far_site give at least $bound, not clearly above [expr {round($gp_wire)}]"
left_lane [plan_of [free_lane full_1 1 1] $free_cells "full region, wire_guard 1"]

# open region: the same cells without blockages keep their array

set snapshot [free_lane open_0 0 0]
set model [wire_model $snapshot]
set unguarded [plan_of $snapshot $free_cells "open region, wire_guard 0"]
set guarded [plan_of [free_lane open_1 1 0] $free_cells "open region, wire_guard 1"]
if {[kept_array $unguarded] ne ""} {
  set gp_wire [wire $model [lane_cells $unguarded] {}]
  set open_wire [wire $model [lane_cells $unguarded] [placed_cells $unguarded]]
  check::note "open region: wire [expr {round($gp_wire)}] at global placement, [expr {round($open_wire)}] in the array"
  check::that {$open_wire < 0.8 * $gp_wire} "test case: the open-region array is not clearly shorter than the global placement"
}
set array [kept_array $guarded]
if {$array ne ""} {
  same_places [placed_cells $guarded] [placed_cells $unguarded] "open region: array cells with wire_guard 1 against 0"
  check::equal [dict get $array box] [dict get [lindex [dict values [dict get $unguarded arrays]] 0] box] \
      "open region: array box with wire_guard 1 against 0"
}

# anchored lanes: the array beside the pins stands within the bound, and
# beyond it the lane is planned as a free array

proc off_pins {array} {
  set far 0
  foreach cell [dict get $array cells] {
    lassign $cell inst x y
    set pin_y [expr {$::ram_y + 60 + 528 * [lindex [split $inst _] end]}]
    if {abs($y + 135 - $pin_y) > 270} {
      incr far
    }
  }
  return $far
}

foreach layout {spread ports} {
  set snapshot [anchored_lane ${layout}_0 0 $layout]
  set model [wire_model $snapshot]
  set unguarded [plan_of $snapshot $ram_lane "$layout layout, wire_guard 0"]
  set guarded [plan_of [anchored_lane ${layout}_1 1 $layout] $ram_lane "$layout layout, wire_guard 1"]
  set array [kept_array $unguarded]
  if {$array eq ""} continue
  check::equal [off_pins $array] 0 "$layout layout, wire_guard 0: cells more than one row from their pins"
  set moving [placed_cells $unguarded]
  set gp_wire [wire $model [lane_cells $unguarded] {}]
  set aligned_wire [wire $model [lane_cells $unguarded] $moving]
  check::note "$layout layout: wire [expr {round($gp_wire)}] at global placement, [expr {round($aligned_wire)}] beside the pins"

  set array [kept_array $guarded]
  if {$layout eq "spread"} {
    check::that {$aligned_wire < 0.8 * $gp_wire} "test case: the array beside the pins is not clearly shorter than the global placement"
    if {$array ne ""} {
      same_places [placed_cells $guarded] $moving "$layout layout: array cells with wire_guard 1 against 0"
    }
  } else {
    check::that {$aligned_wire > 1.25 * $gp_wire} "test case: the array beside the pins is not clearly longer than the global placement"
    if {$array ne ""} {
      set count [llength [dict get $array cells]]
      check::that {[off_pins $array] > $count / 2} \
          "$layout layout, wire_guard 1: [expr {$count - [off_pins $array]}] of $count array cells lie within one row of their pins"
      check::note "$layout layout, wire_guard 1: free array [dict get $array box], pitch [dict get $array pitch], wire [expr {round([wire $model [lane_cells $guarded] [placed_cells $guarded]])}]"
    }
  }
}

check::finish
