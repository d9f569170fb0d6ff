set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites plan extract arrays} {
  source [file join $tests lib $library.tcl]
}

check::begin shared_cells
set work [check::workdir shared_cells]
set cells [snap::asap7_cells]

set row_count 80
set row_sites 400

# DEF location and orientation of a site in a row of the core at 1080 1080
proc location {site row} {
  return [list [expr {1080 + 54 * $site}] [expr {1080 + 270 * $row}] [expr {$row % 2 ? "FS" : "N"}]]
}

proc span {master} {
  return [expr {int(ceil([dict get $::cells $master width] * 1000 / 54.0 - 1e-9))}]
}

set placed {}
set nets {}
proc place {name master site row} {
  dict set ::placed $name [list $master $site $row]
}

proc net {name args} {
  dict set ::nets $name $args
}

proc sink {name inst pin} {
  dict lappend ::nets $name $inst $pin
}

# an eight-bit ripple adder lane named by PREFIX, bit i on rows ROW+3i and
# ROW+3i+1: operand registers x and y, half sum h, carry c, sum s, an XOR u
# with the common operand, and the result register q
proc lane {prefix site row} {
  set p $prefix
  for {set bit 0} {$bit < 8} {incr bit} {
    set r [expr {$row + 3 * $bit}]
    place ${p}x_$bit DFFHQNx1_ASAP7_75t_R $site $r
    place ${p}y_$bit DFFHQNx1_ASAP7_75t_R $site [expr {$r + 1}]
    place ${p}h_$bit XOR2xp5_ASAP7_75t_R [expr {$site + 26}] $r
    place ${p}c_$bit [expr {$bit ? "MAJx2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}] [expr {$site + 26}] [expr {$r + 1}]
    place ${p}u_$bit XOR2xp5_ASAP7_75t_R [expr {$site + 52}] $r
    place ${p}q_$bit DFFHQNx1_ASAP7_75t_R [expr {$site + 66}] $r
    net ${p}dx$bit - ${p}x\[$bit\] ${p}x_$bit D
    net ${p}dy$bit - ${p}y\[$bit\] ${p}y_$bit D
    net ${p}xq$bit ${p}x_$bit QN ${p}h_$bit A ${p}c_$bit A
    net ${p}yq$bit ${p}y_$bit QN ${p}h_$bit B ${p}c_$bit B
    net ${p}u$bit ${p}u_$bit Y ${p}q_$bit D
    net ${p}qq$bit ${p}q_$bit QN - ${p}q\[$bit\]
    if {$bit == 0} {
      net ${p}h$bit ${p}h_$bit Y ${p}u_$bit A
    } else {
      place ${p}s_$bit XOR2xp5_ASAP7_75t_R [expr {$site + 40}] $r
      net ${p}h$bit ${p}h_$bit Y ${p}s_$bit A
      net ${p}s$bit ${p}s_$bit Y ${p}u_$bit A
    }
    if {$bit < 7} {
      set next [expr {$bit + 1}]
      net ${p}c$bit ${p}c_$bit Y ${p}s_$next B ${p}c_$next C
    } else {
      net ${p}c$bit ${p}c_$bit Y - ${p}co
    }
  }
}

# lanes p and q take the operand word op bit for bit, so op bounds both;
# d decodes its top bits into bit 0 of both lanes and serves the two
# datapaths; t0 and t1 take high operand bits of lane p into its bits 0 and 1
lane p 60 20
lane q 200 24
for {set bit 0} {$bit < 8} {incr bit} {
  place op_$bit DFFHQNx1_ASAP7_75t_R 150 [expr {21 + 3 * $bit}]
  net dop$bit - op\[$bit\] op_$bit D
  net op$bit op_$bit QN pu_$bit B qu_$bit B
}
place d AND2x2_ASAP7_75t_R 175 24
sink op6 d A
sink op7 d B
net d d Y pv_0 B qv_0 B
foreach {p site row} {p 124 21 q 264 25} {
  place ${p}v_0 XOR2xp5_ASAP7_75t_R $site $row
  net ${p}u0 ${p}u_0 Y ${p}v_0 A
  net ${p}v0 ${p}v_0 Y ${p}q_0 D
}
foreach {bit high_x high_y site row} {0 7 7 100 34 1 6 7 104 36} {
  place t$bit AND2x2_ASAP7_75t_R $site $row
  place pt_$bit XOR2xp5_ASAP7_75t_R 118 [expr {22 + 3 * $bit}]
  sink pxq$high_x t$bit A
  sink pyq$high_y t$bit B
  net t$bit t$bit Y pt_$bit B
  set from [expr {$bit == 0 ? "pv" : "pu"}]
  dict set nets $from$bit [list ${from}_$bit Y pt_$bit A]
  net pt$bit pt_$bit Y pq_$bit D
}
set lane_cells [dict keys $placed]

# taps, then buffers to half of every window, one chain per row
set taps {}
for {set row 0} {$row < $row_count} {incr row} {
  foreach site [expr {$row % 2 ? {125 325} : {25 225}}] {
    lappend taps $row $site
  }
}
set taken {}
dict for {name data} $placed {
  lassign $data master site row
  for {set s $site} {$s < $site + [span $master]} {incr s} {
    dict set taken "$row $s" 1
  }
}
foreach {row site} $taps {
  dict set taken "$row $site" 1
  dict set taken "$row [expr {$site + 1}]" 1
}
set previous {}
set index 0
foreach item [arrays::fill_sites $row_count $row_sites $taken 0.5 [span BUFx2_ASAP7_75t_R] 5] {
  lassign $item row site
  place g_$index BUFx2_ASAP7_75t_R $site $row
  if {$previous ne "" && [lindex $previous 1] == $row} {
    net g_[lindex $previous 0] g_[lindex $previous 0] Y g_$index A
  }
  set previous [list $index $row]
  incr index
}

# the hand-placed lanes are not a global placement, and their derived arrays
# come out about 1.2 times their wire; the wire rule is not this test's subject
snap::asap7_header shared_cells [list 0 0 [expr {2160 + 54 * $row_sites}] [expr {2160 + 270 * $row_count}]] \
  {wire_share 1}
snap::asap7_rows $row_count 1080 1080 $row_sites
foreach master {DFFHQNx1_ASAP7_75t_R AND2x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R MAJx2_ASAP7_75t_R
                BUFx2_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
  snap::add_master $cells $master
}
foreach {row site} $taps {
  snap::add inst tap_${row}_$site TAPCELL_ASAP7_75t_R {*}[location $site $row] locked
}
dict for {inst data} $placed {
  lassign $data master site row
  snap::add inst $inst $master {*}[location $site $row] placed
}

# ports on the left edge at the rows of their cells
set outputs {}
dict for {name pins} $nets {
  foreach {inst pin} $pins {
    if {$inst ne "-"} continue
    set cell [lindex [dict keys [dict remove $pins -]] 0]
    set y [lindex [location 0 [lindex [dict get $placed $cell] 2]] 1]
    if {[regexp {^.(q\[|co)} $pin]} {
      snap::add port $pin output 0 $y W
      lappend outputs $pin
    } else {
      snap::add port $pin input 0 $y W
    }
  }
}
snap::add port clk input 0 12000 W
set clock [list - clk]
dict for {inst data} $placed {
  if {[lindex $data 0] eq "DFFHQNx1_ASAP7_75t_R"} {
    lappend clock $inst CLK
  }
}
snap::add net clk clock {*}$clock
dict for {name pins} $nets {
  snap::add net $name signal {*}$pins
}

snap::add clock func core_clock 300
snap::add scene func_slow func slow slow
snap::add scene func_fast func fast fast
foreach inst $lane_cells {
  if {[lindex [dict get $placed $inst] 0] eq "DFFHQNx1_ASAP7_75t_R"} {
    set setup [expr {[string match ?q_* $inst] ? -50 : 60}]
    snap::add slack func_slow $inst D $setup 12 core_clock
    snap::add slack func_fast $inst D [expr {$setup + 80}] 8 core_clock
  }
  snap::add islack func_slow $inst -50
}
foreach port $outputs {
  snap::add slack func_slow - $port 100 30 core_clock
}
set snapshot [snap::write [file join $work shared_cells.txt]]

set plan_path [file join $work shared_cells.plan]
engine::records plan $snapshot $plan_path "sdp-plan 1"
set model [arrays::model $snapshot $plan_path]
check::that {[dict size [dict get $model arrays]] > 0} "no array planned"
lassign [arrays::check_shared $model shared_cells] joined several
check::that {$joined > 0} "test case: no shared cell of one datapath joined an array, so the move is not exercised"
check::that {$several > 0} "test case: no shared cell is held by two datapaths"
arrays::check_displaced $model shared_cells
check::finish
