set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin derived_channel
set work [check::workdir derived_channel]
set cells [snap::asap7_cells]
expr {srand(16)}

# a channel of 185 sites (9.99 um) between hard blockages, with a tap in
# every row. Eight slices lie in it at global placement, each a register
# pair into a tree of NAND2xp5 gates, a ripple NAND across the bits and a
# capture register. Even bits have 88 leaves (180 cells), odd bits 60.
set row_count 90
set row_sites 400
set channel_low 100
set channel_high 285
set leaves {88 60 88 60 88 60 88 60}
set first_row 12
set bit_rows {8 6 8 6 8 6 8 6}

proc tap_site {row} {
  return [expr {$row % 2 ? 230 : 150}]
}

# global placement: a random row of the bit and a random x in the channel,
# with the fourth cell of a bit on the channel's left edge and the fifth on
# its right, so that the bit's footprint spans the channel
proc place {inst master low height} {
  global channel_low channel_high cells placed
  set span [expr {int(ceil([dict get $cells $master width] * 1000 / 54.0 - 1e-9))}]
  set row [expr {$low + int(rand() * $height)}]
  set site [expr {$channel_low + int(rand() * ($channel_high - $channel_low - $span))}]
  if {[llength $placed] == 3} {
    set site $channel_low
  } elseif {[llength $placed] == 4} {
    set site [expr {$channel_high - $span}]
  }
  lappend placed $inst
  snap::add inst $inst $master [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row] placed
}

proc build {name} {
  global cells work row_count row_sites channel_low channel_high leaves first_row bit_rows placed
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $row_sites}] [expr {2160 + 270 * $row_count}]]
  snap::asap7_rows $row_count 1080 1080 $row_sites
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R INVx1_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add blockage [snap::site_x 0] [snap::row_y 0] [snap::site_x $channel_low] [snap::row_y $row_count] hard
  snap::add blockage [snap::site_x $channel_high] [snap::row_y 0] [snap::site_x $row_sites] [snap::row_y $row_count] hard
  for {set row 0} {$row < $row_count} {incr row} {
    snap::add inst tap_$row TAPCELL_ASAP7_75t_R [snap::site_x [tap_site $row]] [snap::row_y $row] [snap::row_orient $row] locked
  }

  snap::add port clk input 0 [snap::row_y 40] W
  set clock [list - clk]
  set lane {}
  set ends {}
  set starts {}
  set row $first_row
  for {set bit 0} {$bit < [llength $leaves]} {incr bit} {
    set height [lindex $bit_rows $bit]
    set low $row
    incr row $height

    set placed {}
    set port_y [snap::row_y [expr {$low + $height / 2}]]
    snap::add port da\[$bit\] input 0 $port_y W
    snap::add port dc\[$bit\] input 0 [expr {$port_y + 100}] W
    snap::add port q\[$bit\] output 0 [expr {$port_y + 200}] W
    foreach cell {a c b} {
      place ${cell}_$bit DFFHQNx1_ASAP7_75t_R $low $height
      lappend clock ${cell}_$bit CLK
      lappend lane ${cell}_$bit
    }
    snap::add net da$bit signal - da\[$bit\] a_$bit D
    snap::add net dc$bit signal - dc\[$bit\] c_$bit D

    # tree of NAND2 gates, leaves on both register outputs
    set level {}
    set a_sinks {}
    set c_sinks {}
    for {set leaf 0} {$leaf < [lindex $leaves $bit]} {incr leaf} {
      set inst t_${bit}_$leaf
      place $inst NAND2xp5_ASAP7_75t_R $low $height
      lappend lane $inst
      lappend a_sinks $inst A
      lappend c_sinks $inst B
      lappend level $inst
    }
    snap::add net aq$bit signal a_$bit QN {*}$a_sinks
    snap::add net cq$bit signal c_$bit QN {*}$c_sinks
    set node [lindex $leaves $bit]
    while {[llength $level] > 1} {
      set next {}
      foreach {left right} $level {
        if {$right eq ""} {
          lappend next $left
          continue
        }
        set inst t_${bit}_$node
        incr node
        place $inst NAND2xp5_ASAP7_75t_R $low $height
        lappend lane $inst
        snap::add net ${inst}_a signal $left Y $inst A
        snap::add net ${inst}_b signal $right Y $inst B
        lappend next $inst
      }
      set level $next
    }
    place r_$bit INVx1_ASAP7_75t_R $low $height
    place x_$bit [expr {$bit == 0 ? "INVx1_ASAP7_75t_R" : "NAND2xp5_ASAP7_75t_R"}] $low $height
    lappend lane r_$bit x_$bit
    snap::add net root$bit signal [lindex $level 0] Y r_$bit A
    snap::add net n$bit signal r_$bit Y x_$bit A
    set sinks [list b_$bit D]
    if {$bit < [llength $leaves] - 1} {
      lappend sinks x_[expr {$bit + 1}] B
    }
    snap::add net x$bit signal x_$bit Y {*}$sinks
    snap::add net q$bit signal b_$bit QN - q\[$bit\]
    lappend ends b_$bit
    lappend starts a_$bit c_$bit
  }
  snap::add net clk clock {*}$clock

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
  for {set bit 0} {$bit < [llength $leaves]} {incr bit} {
    snap::add slack func_slow - q\[$bit\] 100 30 core_clock
    snap::add slack func_fast - q\[$bit\] 150 25 core_clock
  }
  foreach inst $lane {
    snap::add islack func_slow $inst -50
  }
  return [snap::write [file join $work $name.txt]]
}

set snapshot [build channel]
set model [derived::model $snapshot]
set records [engine::records plan $snapshot [file join $work channel.plan] "sdp-plan 1"]
foreach {type count} {array 10 part 9 cell 5 displace 5 wire 3 left 4 slice 4} {
  records::expect_fields $records $type $count
}

set path [derived::path_of $records {a_0 b_7 t_0_0 t_7_0} channel]
if {$path eq ""} {
  check::stop "channel: no single datapath holds the lane"
}
set bits [dict get [derived::slice_bits $records] $path]
set arrays [derived::arrays_of $records $path]
if {![check::equal [dict size $arrays] 1 "channel: arrays of the lane"]} {
  foreach left [records::of $records left] {
    if {[lindex $left 1] eq $path} {
      check::stop "channel: lane left, first cell [lindex $left 0] as [lrange $left 2 3]"
    }
  }
  check::stop "channel: the lane has no array and no left record"
}
set id [lindex [dict keys $arrays] 0]
set array [dict get $arrays $id]
derived::check_legal $model $records channel
derived::check_padding $model $records channel
derived::check_parts $model $records $id $bits [llength $leaves] channel
check::that {[llength [lsearch -all -index 0 [records::of $records trial] 1]] == 1} "channel: no trial 1"

set placed [derived::places $array]
dict for {inst bit} $bits {
  check::that {[dict exists $placed $inst]} "channel: slice cell $inst of bit $bit is not in the array"
}
foreach left [records::of $records left] {
  if {[dict exists $bits [lindex $left 0]]} {
    check::fail "channel: slice cell [lindex $left 0] left as [lrange $left 2 3]"
  }
}

# the usable sites of each row inside the channel: the channel less its tap
proc usable {row} {
  global channel_low channel_high
  return [expr {$channel_high - $channel_low - 2}]
}

# each slice takes consecutive rows, at least as many as its padded width
# needs at the rows' usable width and at most one more, and the next slice
# starts above it
set rows [derived::rows_by_bit $model $array $bits]
set previous_high -1
for {set bit 0} {$bit < [llength $leaves]} {incr bit} {
  if {![dict exists $rows $bit]} {
    check::fail "channel: bit $bit has no array cell"
    continue
  }
  set taken [dict get $rows $bit]
  set low [lindex $taken 0]
  set high [lindex $taken end]
  set count 0
  set padded 0
  dict for {inst cell_bit} $bits {
    if {$cell_bit != $bit} continue
    incr count
    incr padded [expr {[derived::sites_of $model $inst] + [derived::reserve $model $inst]}]
  }
  set need 0
  set room 0
  for {set row $low} {$room < $padded} {incr row} {
    incr room [usable $row]
    incr need
  }
  set span [expr {$high - $low + 1}]
  check::note "bit $bit: $count cells, $padded padded sites, rows $low to $high ($span rows, $need needed)"
  check::equal [llength $taken] $span "channel: bit $bit takes rows $taken, not a consecutive run"
  check::that {$span >= $need} "channel: bit $bit of $padded padded sites takes $span rows of [usable $low] usable sites, fewer than the $need it needs"
  check::that {$span <= $need + 1} "channel: bit $bit of $padded padded sites takes $span rows, more than one beyond the $need it needs"
  check::that {$low > $previous_high} "channel: bit $bit starts on row $low, not above row $previous_high of bit [expr {$bit - 1}]"
  set previous_high $high
}

# the test's premise: the big slices need more than one 10 um row
set big [lsearch -all -exact $leaves 88]
check::that {[llength $big] > 0 && [dict exists $rows [lindex $big 0]] && [llength [dict get $rows [lindex $big 0]]] >= 5} \
    "test case: a 180-cell slice takes fewer than five rows of the channel"

set wires [lsearch -all -inline -index 0 [records::of $records wire] $path]
if {[check::equal [llength $wires] 1 "channel: wire records of the lane"]} {
  lassign [lindex $wires 0] wire_path derived global
  check::that {[check::is_number $derived] && [check::is_number $global] && $global > 0} \
      "channel: wire figures '$derived' and '$global'"
  check::note "weighted wire $derived um on the array, $global um at global placement"
}

check::finish
