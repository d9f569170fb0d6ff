set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin derived_packed
set work [check::workdir derived_packed]
set cells [snap::asap7_cells]

# A free 16 by 12 partial-product plane. Pair (i, t) gives a NAND2 and a
# NOR2 of a[i] and c[t] in column i + t, each column is reduced by a tree of
# NAND2 gates into an inverter, a ripple NAND across the columns and a
# product register. Global placement keeps the plane: pair (i, t) on tile
# (i, t) of a block of 250 sites by 50 rows, and each tree node about a tile
# from the middle of its inputs. The cells cover about a third of the block,
# every column runs along a diagonal and every row holds cells of many bits.
# A hard blockage 8 sites wide cuts every row inside the plane, so the lane
# lies in two bands.
set width 16
set depth 12
set products [expr {$width + $depth - 1}]
set row_count 70
set row_sites 320
set plane_site 50
set plane_sites 250
set plane_row 12
set plane_rows 50
set cut_low 170
set cut_high 178

proc tap_site {row} {
  return [expr {$row % 2 ? 190 : 110}]
}

# a cell at global placement with its centre at X Y (dbu), moved to the
# near side of the cut, in the orientation of the row that holds its centre
proc spot {inst master x y} {
  global cells cut_low cut_high
  set width [expr {round([dict get $cells $master width] * 1000)}]
  set low [expr {[snap::site_x $cut_low] - $width / 2.0}]
  set high [expr {[snap::site_x $cut_high] + $width / 2.0}]
  if {$x > $low && $x < $high} {
    set x [expr {$x < ($low + $high) / 2 ? $low : $high}]
  }
  set row [expr {int(($y - 1080) / 270)}]
  snap::add inst $inst $master [expr {round($x - $width / 2.0)}] [expr {round($y - 135)}] \
      [snap::row_orient $row] placed
  dict set ::centres $inst [list $x $y]
}

proc jitter {span} {
  return [expr {(rand() - 0.5) * $span}]
}

proc build {name params} {
  global cells work width depth products row_count row_sites plane_site plane_sites plane_row plane_rows centres cut_low cut_high
  expr {srand(21)}
  set centres {}
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * $row_sites}] [expr {2160 + 270 * $row_count}]] $params
  snap::asap7_rows $row_count 1080 1080 $row_sites
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add blockage [snap::site_x $cut_low] 0 [snap::site_x $cut_high] [expr {2160 + 270 * $row_count}] hard
  for {set row 0} {$row < $row_count} {incr row} {
    snap::add inst tap_$row TAPCELL_ASAP7_75t_R [snap::site_x [tap_site $row]] [snap::row_y $row] [snap::row_orient $row] locked
  }

  # tiles of the plane in dbu
  set tile_x [expr {54.0 * $plane_sites / $width}]
  set tile_y [expr {270.0 * $plane_rows / $depth}]
  set left [snap::site_x $plane_site]
  set bottom [snap::row_y $plane_row]
  set middle_x [expr {$left + 27.0 * $plane_sites}]
  set middle_y [expr {$bottom + 135.0 * $plane_rows}]

  # operand registers at the middle of the tiles that they feed
  set clock {}
  set lane {}
  for {set i 0} {$i < $width} {incr i} {
    set x [expr {$left + ($i + 0.5) * $tile_x}]
    spot a_$i DFFHQNx1_ASAP7_75t_R [expr {$x + [jitter 200]}] [expr {$middle_y + [jitter 1000]}]
    snap::add port a_in\[$i\] input [expr {round($x)}] 0 S
    snap::add net ain$i signal - a_in\[$i\] a_$i D
    lappend clock a_$i CLK
    lappend lane a_$i
  }
  for {set t 0} {$t < $depth} {incr t} {
    set y [expr {$bottom + ($t + 0.5) * $tile_y}]
    spot c_$t DFFHQNx1_ASAP7_75t_R [expr {$middle_x + [jitter 1000]}] [expr {$y + [jitter 200]}]
    snap::add port c_in\[$t\] input 0 [expr {round($y)}] W
    snap::add net cin$t signal - c_in\[$t\] c_$t D
    lappend clock c_$t CLK
    lappend lane c_$t
  }

  # partial products on their tiles
  set a_sinks {}
  set c_sinks {}
  set columns {}
  for {set t 0} {$t < $depth} {incr t} {
    for {set i 0} {$i < $width} {incr i} {
      set column [expr {$i + $t}]
      foreach kind {n o} master {NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R} {
        set inst p${kind}_${i}_$t
        spot $inst $master [expr {$left + ($i + rand()) * $tile_x}] [expr {$bottom + ($t + rand()) * $tile_y}]
        dict lappend a_sinks $i $inst A
        dict lappend c_sinks $t $inst B
        dict lappend columns $column $inst
        lappend lane $inst
      }
    }
  }
  for {set i 0} {$i < $width} {incr i} {
    snap::add net aq$i signal a_$i QN {*}[dict get $a_sinks $i]
  }
  for {set t 0} {$t < $depth} {incr t} {
    snap::add net cq$t signal c_$t QN {*}[dict get $c_sinks $t]
  }

  # a tree per column, each node between its two inputs
  set ends {}
  for {set k 0} {$k < $products} {incr k} {
    set level [dict get $columns $k]
    set node 0
    while {[llength $level] > 1} {
      set next {}
      foreach {first second} $level {
        if {$second eq ""} {
          lappend next $first
          continue
        }
        set inst s_${k}_$node
        incr node
        lassign [dict get $centres $first] x0 y0
        lassign [dict get $centres $second] x1 y1
        spot $inst NAND2xp5_ASAP7_75t_R [expr {($x0 + $x1) / 2 + [jitter 800]}] [expr {($y0 + $y1) / 2 + [jitter 800]}]
        snap::add net ${inst}_a signal $first Y $inst A
        snap::add net ${inst}_b signal $second Y $inst B
        lappend next $inst
        lappend lane $inst
      }
      set level $next
    }
    set root [lindex $level 0]
    lassign [dict get $centres $root] x y
    spot r_$k INVx1_ASAP7_75t_R [expr {$x + [jitter 300]}] [expr {$y + [jitter 300]}]
    spot x_$k [expr {$k == 0 ? "INVx1_ASAP7_75t_R" : "NAND2xp5_ASAP7_75t_R"}] [expr {$x + [jitter 300]}] [expr {$y + [jitter 300]}]
    spot b_$k DFFHQNx1_ASAP7_75t_R [expr {$x + [jitter 600]}] [expr {$y + [jitter 300]}]
    lappend lane r_$k x_$k b_$k
    snap::add net root$k signal $root Y r_$k A
    snap::add net r$k signal r_$k Y x_$k A
    set sinks [list b_$k D]
    if {$k < $products - 1} {
      lappend sinks x_[expr {$k + 1}] B
    }
    snap::add net x$k signal x_$k Y {*}$sinks
    snap::add port q\[$k\] output [expr {2160 + 54 * $row_sites}] [expr {round($y)}] E
    snap::add net q$k signal b_$k QN - q\[$k\]
    lappend clock b_$k CLK
    lappend ends b_$k
  }

  snap::add port clk input 0 1080 W
  snap::add net clk clock - clk {*}$clock
  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
  foreach inst $ends {
    snap::add slack func_slow $inst D -50 12 core_clock
    snap::add slack func_fast $inst D 35 8 core_clock
  }
  foreach inst [concat [lsearch -all -inline $lane a_*] [lsearch -all -inline $lane c_*]] {
    snap::add slack func_slow $inst D 60 20 core_clock
    snap::add slack func_fast $inst D 120 15 core_clock
  }
  for {set k 0} {$k < $products} {incr k} {
    snap::add slack func_slow - q\[$k\] 100 30 core_clock
    snap::add slack func_fast - q\[$k\] 150 25 core_clock
  }
  foreach inst $lane {
    snap::add islack func_slow $inst [expr {[string match b_* $inst] ? 100 : -50}]
  }
  return [snap::write [file join $work $name.txt]]
}

# weights as the specification gives them: 1 + 9c with c = (f P - S) / P
# held between 0 and 1, f 0.05, P 300 ps, S -50 ps through every cell but
# the product registers (100 ps)
proc weights_of {insts} {
  set weights {}
  foreach inst $insts {
    dict set weights $inst [expr {[string match b_* $inst] ? 1.0 : 1 + 9 * (0.05 * 300 + 50) / 300.0}]
  }
  return $weights
}

# the lane's datapath, its bits and its wire record
proc lane_of {records label} {
  set path [derived::path_of $records {a_0 c_0 b_26 pn_0_0 s_13_0} $label]
  if {$path eq ""} {
    check::stop "$label: no single datapath holds the lane"
  }
  set wires [lsearch -all -inline -index 0 [records::of $records wire] $path]
  set figures {}
  if {[check::equal [llength $wires] 1 "$label: wire records of the lane"]} {
    lassign [lindex $wires 0] - derived global
    if {[check::that {[check::is_number $derived] && [check::is_number $global] && $global > 0} \
        "$label: wire figures '$derived' and '$global'"]} {
      set figures [list $derived $global]
    }
  }
  return [list $path [dict get [derived::slice_bits $records] $path] $figures]
}

proc centre {model inst} {
  lassign [dict get $model insts $inst] master x y
  set data [dict get $model masters $master]
  return [list [expr {$x + [dict get $data width] / 2.0}] [expr {$y + [dict get $data height] / 2.0}]]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

set snapshot [build packed {packed_shape 1}]
set model [derived::model $snapshot]
set records [engine::records plan $snapshot [file join $work packed.plan] "sdp-plan 1"]
foreach {type count} {array 10 part 9 cell 5 displace 5 wire 3 left 4 slice 4 band 5} {
  records::expect_fields $records $type $count
}
lassign [lane_of $records packed] path bits figures
set lane [dict keys $bits]
set padded 0
foreach inst $lane {
  incr padded [expr {[derived::sites_of $model $inst] + [derived::reserve $model $inst]}]
}

# premises: a plane of many bits, several to a row, at a low density
set centres_x {}
set centres_y {}
set row_bits {}
dict for {inst bit} $bits {
  lassign [centre $model $inst] x y
  lappend centres_x $x
  lappend centres_y $y
  dict set row_bits [expr {int(($y - 1080) / 270)}] $bit 1
}
set bit_count [llength [lsort -unique [dict values $bits]]]
check::that {$bit_count >= 8} "test case: the lane has $bit_count bits"
set shared_rows 0
dict for {row held} $row_bits {
  if {[dict size $held] >= 4} {
    incr shared_rows
  }
}
check::that {$shared_rows >= 20} "test case: $shared_rows rows hold cells of four bits or more at global placement"
set core [list [percentile $centres_x 0.05] [percentile $centres_y 0.05] \
    [percentile $centres_x 0.95] [percentile $centres_y 0.95]]
lassign $core cx0 cy0 cx1 cy1
set density [expr {$padded / (($cx1 - $cx0) / 54.0 * ($cy1 - $cy0) / 270.0)}]
check::note "$padded padded sites, [format %.2f $density] of the box $core that holds 90% of the centres"
check::that {$density < 0.7} "test case: the padded lane covers [format %.2f $density] of the box of its centres"

# one packed array holding every slice cell
set arrays [derived::arrays_of $records $path]
if {![check::equal [dict size $arrays] 1 "packed: arrays of the lane"]} {
  check::stop "packed: left records of the lane: [lrange [lsearch -all -inline -index 1 [records::of $records left] $path] 0 3]"
}
set id [lindex [dict keys $arrays] 0]
set array [dict get $arrays $id]
check::equal [dict get $array axis] packed "packed: axis of array $id"
check::equal [dict get $array mirror] none "packed: mirror of array $id"
check::note "array $id: box [dict get $array box], pitch [dict get $array pitch]"
derived::check_legal $model $records packed
derived::check_padding $model $records packed
set placed [derived::places $array]
dict for {inst bit} $bits {
  check::that {[dict exists $placed $inst]} "packed: slice cell $inst of bit $bit is not in array $id"
}
foreach left [records::of $records left] {
  if {[dict exists $bits [lindex $left 0]]} {
    check::fail "packed: slice cell [lindex $left 0] left as [lrange $left 2 3]"
  }
}
check::that {[llength [lsearch -all -index 2 [records::of $records trial] $id]] == 1} "packed: no trial names array $id"

# orientation of the row, never mirrored
set rows {}
dict for {inst place} $placed {
  lassign $place x y orient
  set found [derived::row_at $model $y]
  if {$found eq ""} continue
  lassign $found row data
  dict set rows $inst $row
  check::equal $orient [lindex $data 3] "packed: orientation of $inst on row $row"
}

# sites taken at the end, per row: each cell with its padding counted over
# unmasked sites, and every obstacle. A site that is free at the end was
# free when any cell was placed, since no cell moves once placed.
set site_width [dict get $model site_width]
set row_list [dict get $model rows]
set taken {}
for {set row 0} {$row < [llength $row_list]} {incr row} {
  lassign [lindex $row_list $row] row_y
  set spans {}
  foreach obstacle [dict get $model obstacles] {
    lassign [lindex $obstacle 1] ox0 oy0 ox1 oy1
    if {$oy0 < $row_y + 270 && $row_y < $oy1} {
      lappend spans [list $ox0 $ox1 -]
    }
  }
  dict set taken $row $spans
}
proc masked {spans x} {
  foreach span $spans {
    if {[lindex $span 2] eq "-" && [lindex $span 0] <= $x && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
dict for {inst row} $rows {
  lassign [dict get $placed $inst] x
  set spans [dict get $taken $row]
  set end [expr {$x + [derived::sites_of $model $inst] * $site_width}]
  for {set count [derived::reserve $model $inst]} {$count > 0} {incr end $site_width} {
    if {![masked $spans $end]} {
      incr count -1
    }
  }
  lappend spans [list $x $end $inst]
  dict set taken $row $spans
}

# the nearest spot of INST to TARGET_X TARGET_Y (lower left) over the sites
# free of every other cell, with room for its width and padding in one run
# of unmasked sites; rows further than LIMIT from the target are not looked at
proc nearest_spot {inst target_x target_y limit} {
  global model taken site_width row_list
  set length [expr {([derived::sites_of $model $inst] + [derived::reserve $model $inst]) * $site_width}]
  set best ""
  for {set row 0} {$row < [llength $row_list]} {incr row} {
    lassign [lindex $row_list $row] row_y row_x0 row_x1
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy >= $limit || $dy > 12 * 270} continue
    set spans [lsort -integer -index 0 [lmap span [dict get $taken $row] {
      expr {[lindex $span 2] eq $inst ? [continue] : $span}
    }]]
    set free $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1 end]]] {
      lassign $span low high
      set last [expr {min($low, $row_x1) - $length}]
      if {$last >= $free} {
        set x [expr {max($free, min($last, $target_x))}]
        set step [expr {int(floor(($x - $row_x0) / double($site_width)))}]
        foreach grid [list [expr {$row_x0 + $step * $site_width}] [expr {$row_x0 + ($step + 1) * $site_width}]] {
          if {$grid < $free || $grid > $last} continue
          set distance [expr {abs($grid - $target_x) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $grid $row_y]
          }
        }
      }
      set free [expr {max($free, $high)}]
    }
  }
  return $best
}

# every cell on the free site nearest its snapped target for one factor f,
# within 12 rows and 600 sites; the median of an even count is taken as either
# middle value, which moves a target by less than the tolerance
set sorted_x [lsort -real $centres_x]
set sorted_y [lsort -real $centres_y]
set half [expr {[llength $sorted_x] / 2}]
set middle_x [lindex $sorted_x $half]
set middle_y [lindex $sorted_y $half]
set spread [expr {[lindex $sorted_x $half] - [lindex $sorted_x [expr {([llength $sorted_x] - 1) / 2}]] \
    + [lindex $sorted_y $half] - [lindex $sorted_y [expr {([llength $sorted_y] - 1) / 2}]]}]
set factors {}
foreach factor {1 0.9 0.8 0.7} {
  set tolerance [expr {(1 - $factor) * $spread + 2}]
  set problems {}
  dict for {inst row} $rows {
    lassign [dict get $placed $inst] x y
    lassign [centre $model $inst] gx gy
    set half_width [expr {[derived::width $model $inst] / 2.0}]
    set target_x [expr {$middle_x + $factor * ($gx - $middle_x) - $half_width}]
    set target_y [expr {$middle_y + $factor * ($gy - $middle_y) - 135}]

    # the corner snapped to the nearest row and site
    set target_x [expr {1080 + 54 * floor(($target_x - 1080) / 54.0 + 0.5)}]
    set target_y [expr {1080 + 270 * floor(($target_y - 1080) / 270.0 + 0.5)}]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {abs($y - $target_y) > 12 * 270 + 135 || abs($x - $target_x) > 600 * $site_width + 27} {
      lappend problems "$inst at $x $y, outside 12 rows and 600 sites of its target [format {%.0f %.0f} $target_x $target_y]"
      continue
    }
    set spot [nearest_spot $inst $target_x $target_y [expr {$distance - $tolerance}]]
    if {$spot ne "" && [lindex $spot 0] < $distance - $tolerance} {
      lappend problems "$inst at $x $y is [format %.0f $distance] from its target [format {%.0f %.0f} $target_x $target_y], the free site [lrange $spot 1 2] [format %.0f [lindex $spot 0]]"
    }
  }
  dict set factors $factor $problems
  check::note "factor $factor: [llength $problems] cells off their nearest free site"
}
set fewest [lindex [lsort -integer -index 1 [lmap {factor problems} $factors {list $factor [llength $problems]}]] 0]
if {![check::that {[lindex $fewest 1] == 0} \
    "packed: no factor f puts every cell on the free site nearest its target, the fewest off [lindex $fewest 1] at f = [lindex $fewest 0]"]} {
  foreach factor {1 0.9 0.8 0.7} {
    foreach problem [lrange [dict get $factors $factor] 0 2] {
      check::fail "packed: f = $factor: $problem"
    }
  }
}

# parts: one per band that holds cells, in order of the lowest bit, each
# with the lowest and highest bit of its own cells
set bands [derived::bands $records]
set held {}
dict for {inst row} $rows {
  set x [lindex [dict get $placed $inst] 0]
  dict for {band data} $bands {
    lassign $data bx0 bx1 low high
    if {$low <= $row && $row <= $high && $bx0 <= $x && $x < $bx1} {
      dict lappend held $band $inst
    }
  }
}
check::that {[dict size $held] >= 2} "test case: the lane's cells lie in [dict size $held] bands"
set parts [lsort -integer -index 0 [dict get $array parts]]
check::equal [llength $parts] [dict size $held] "packed: parts of array $id against the bands that hold its cells"
set index 0
set previous -1
foreach part $parts {
  lassign $part number band box low high
  check::equal $number $index "packed: index of part $index"
  incr index
  if {![check::that {[dict exists $held $band]} "packed: part $number names band $band, which holds no cell of the lane"]} {
    continue
  }
  set part_bits [lmap inst [dict get $held $band] {
    expr {[dict exists $bits $inst] ? [dict get $bits $inst] : [continue]}
  }]
  set part_bits [lsort -integer $part_bits]
  check::equal [list $low $high] [list [lindex $part_bits 0] [lindex $part_bits end]] \
      "packed: bits of part $number against its own cells"
  check::that {$low >= $previous} "packed: part $number starts at bit $low, below the part before it"
  set previous $low
  check::that {[derived::inside $box [dict get $array box]]} "packed: part $number box $box outside the array box"
  check::that {[derived::inside $box [derived::band_box $model [dict get $bands $band]]]} \
      "packed: part $number box $box outside band $band"
  foreach inst [dict get $held $band] {
    lassign [dict get $placed $inst] x y
    lassign [derived::cell_box $model $inst $x $y] cx0 cy0 cx1 cy1
    set padding [list $cx0 $cy0 [expr {$cx1 + 54 * [derived::reserve $model $inst]}] $cy1]
    if {![derived::inside $padding $box]} {
      check::fail "packed: $inst with its padding ($padding) outside part $number ($box)"
    }
  }
}
if {[llength $parts] > 0} {
  check::equal [dict get $array band] [lindex $parts 0 1] "packed: band of array $id against its part 0"
}

# wire: below global placement and within the share, and the figures
# equal to the test's own count
set weights [weights_of $lane]
set own_global [derived::wire $model $weights {}]
set own_derived [derived::wire $model $weights $placed]
if {[llength $figures] == 2} {
  lassign $figures derived global
  check::note "weighted wire $derived um packed, $global um at global placement, ratio [format %.3f [expr {$derived / $global}]]"
  check::that {abs($own_global - $global) <= 0.001 * $global + 0.002} \
      "packed: global figure $global against [format %.3f $own_global] by the test's own count"
  check::that {abs($own_derived - $derived) <= 0.001 * $derived + 0.002} \
      "packed: derived figure $derived against [format %.3f $own_derived] by the test's own count on the array"
  check::that {$derived < $global} "packed: derived figure $derived not below the global $global"
  check::that {$derived <= 1.10 * $global} "packed: derived figure $derived above 1.10 times the global $global"
}

# by default and with packed_shape 0 the lane takes tracks or strips, or is
# left as wire_longer, and those figures are above the packed one
foreach {name params} {default {} unpacked {packed_shape 0}} {
  set snapshot [build $name $params]
  set records [engine::records plan $snapshot [file join $work $name.plan] "sdp-plan 1"]
  foreach array [records::of $records array] {
    check::that {[lindex $array 7] ne "packed"} "$name: array [lindex $array 0] written with axis packed"
  }
  lassign [lane_of $records $name] other_path - other
  if {[llength $figures] == 2 && [llength $other] == 2} {
    lassign $other other_derived other_global
    set axes [lmap {key data} [derived::arrays_of $records $other_path] {dict get $data axis}]
    check::note "$name: weighted wire $other_derived um, axis $axes"
    check::equal $other_global [lindex $figures 1] "$name: global figure against packed_shape 1"
    check::that {[lindex $figures 0] < $other_derived} \
        "$name: the track or strip layout ($other_derived um) is not longer than the packed one ([lindex $figures 0] um)"
  }
}

# an SRAM read lane never takes the packed shape: the read data of a
# fakeram7_256x32 through an XOR with a key register into a result
# register, its cells spread over the rows of the pins left of the SRAM
proc build_anchored {name} {
  global cells work
  set rams [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_256x32.lef]]
  expr {srand(5)}
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * 600}] [expr {2160 + 270 * 120}]] {packed_shape 1}
  foreach {corner role} {slow slow fast fast} {
    snap::add liberty $corner $role [file join [snap::asap7_dir] lib NLDM fakeram7_256x32.lib]
  }
  snap::asap7_rows 120 1080 1080 600
  foreach master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  snap::add_master $rams fakeram7_256x32
  snap::add halo ram 1000 1000 1000 1000
  snap::add inst ram fakeram7_256x32 [snap::site_x 400] [snap::row_y 20] N firm
  for {set row 0} {$row < 120} {incr row} {
    snap::add inst tap_$row TAPCELL_ASAP7_75t_R [snap::site_x [tap_site $row]] [snap::row_y $row] [snap::row_orient $row] locked
  }
  set clock {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin_y [expr {[snap::row_y 20] + 60 + 528 * $bit}]
    snap::add port key\[$bit\] input 0 $pin_y W
    snap::add port rd\[$bit\] output 0 [expr {$pin_y + 100}] W
    foreach cell {k x r} master {DFFHQNx1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} {
      set row [expr {20 + int(rand() * 62)}]
      snap::add inst ${cell}_$bit $master [snap::site_x [expr {200 + int(rand() * 160)}]] [snap::row_y $row] [snap::row_orient $row] placed
    }
    snap::add net key$bit signal - key\[$bit\] k_$bit D
    snap::add net kq$bit signal k_$bit QN x_$bit B
    snap::add net ro$bit signal ram rd_out\[$bit\] x_$bit A
    snap::add net d$bit signal x_$bit Y r_$bit D
    snap::add net rd$bit signal r_$bit QN - rd\[$bit\]
    lappend clock k_$bit CLK r_$bit CLK
    snap::add slack func_slow r_$bit D -50 12 core_clock
    snap::add slack func_fast r_$bit D 35 8 core_clock
    snap::add slack func_slow k_$bit D 60 20 core_clock
    snap::add slack func_fast k_$bit D 120 15 core_clock
    snap::add slack func_slow - rd\[$bit\] 100 30 core_clock
    snap::add slack func_fast - rd\[$bit\] 150 25 core_clock
    snap::add islack func_slow k_$bit -50
    snap::add islack func_slow x_$bit -50
  }
  snap::add port clk input 0 1080 W
  snap::add net clk clock - clk ram clk {*}$clock
  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
  return [snap::write [file join $work $name.txt]]
}

set snapshot [build_anchored anchored]
set records [engine::records plan $snapshot [file join $work anchored.plan] "sdp-plan 1"]
set path [derived::path_of $records {k_0 x_16 r_31} anchored]
if {$path ne ""} {
  set arrays [derived::arrays_of $records $path]
  if {[check::equal [dict size $arrays] 1 "anchored: arrays of the SRAM lane"]} {
    set array [lindex [dict values $arrays] 0]
    check::note "anchored: axis [dict get $array axis], box [dict get $array box]"
    check::equal [dict get $array axis] rows "anchored: axis of the SRAM lane's array"
  } else {
    check::note "anchored: left records [lrange [lsearch -all -inline -index 1 [records::of $records left] $path] 0 2]"
  }
}

check::finish
