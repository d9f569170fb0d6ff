set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites} {
  source [file join $tests lib $library.tcl]
}

check::begin plan_rules
set work [check::workdir plan_rules]
set cells [snap::asap7_cells]
expr {srand(7)}

set row_count 40
set row_sites 500
set x0 1080
set y0 1080
proc row_y {row} {
  return [expr {$::y0 + 270 * $row}]
}
proc site_x {site} {
  return [expr {$::x0 + 54 * $site}]
}
proc row_orient {row} {
  return [expr {$row % 2 ? "FS" : "N"}]
}

# two lanes of an eight-bit structure: a and c registers into a NAND per
# bit, a ripple chain of NANDs across the bits, and b registers; buffers lie
# scattered where arrays will land. SYMMETRY replaces that of every logic master.
proc build {name {symmetry X+Y} {extra {}}} {
  global cells work row_count row_sites x0 y0
  snap::asap7_header $name {0 0 30000 12000}
  snap::asap7_rows $row_count $x0 $y0 $row_sites
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                  TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  if {$symmetry ne "X+Y"} {
    set text [snap::text]
    snap::remove master
    foreach line [split $text \n] {
      if {[lindex $line 0] eq "master"} {
        set fields [lrange $line 1 end]
        if {[lindex $fields 1] eq "CORE"} {
          lset fields 4 $symmetry
        }
        snap::add master {*}$fields
      }
    }
  }

  for {set row 0} {$row < $row_count} {incr row} {
    foreach site [expr {$row % 2 ? {225 475} : {100 350}}] {
      snap::add inst tap_${row}_$site TAPCELL_ASAP7_75t_R [site_x $site] [row_y $row] [row_orient $row] locked
    }
  }

  snap::add port clk input 0 6000 W
  snap::add port din input 0 3000 W
  snap::add port dout output 30000 3000 E
  set clock [list - clk]
  set outputs dout
  foreach {lane base} {0 8000 1 17000} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set p l${lane}_
      set row [expr {12 + 2 * $bit}]
      set y [row_y $row]
      set orient [row_orient $row]
      set upper [expr {$row + 1}]
      snap::add port ${p}da$bit input 0 [expr {4000 + 300 * $bit + 150 * $lane}] W
      snap::add port ${p}dc$bit input [expr {2000 + 300 * $bit + 150 * $lane}] 0 S
      snap::add port ${p}q$bit output 30000 [expr {4000 + 300 * $bit + 150 * $lane}] E
      lappend outputs ${p}q$bit
      snap::add inst ${p}a_$bit DFFHQNx1_ASAP7_75t_R [expr {$base + 37 * $bit}] $y $orient placed
      snap::add inst ${p}c_$bit DFFHQNx1_ASAP7_75t_R [expr {$base + 100 + 41 * $bit}] [row_y $upper] [row_orient $upper] placed
      snap::add inst ${p}n_$bit NAND2x1_ASAP7_75t_R [expr {$base + 2400 + 23 * $bit}] $y $orient placed
      set chain [expr {$bit == 0 ? "INVx1_ASAP7_75t_R" : "NAND2x1_ASAP7_75t_R"}]
      snap::add inst ${p}x_$bit $chain [expr {$base + 3000 + 19 * $bit}] $y $orient placed
      snap::add inst ${p}b_$bit DFFHQNx1_ASAP7_75t_R [expr {$base + 4500 + 29 * $bit}] $y $orient placed
      snap::add net ${p}da$bit signal - ${p}da$bit ${p}a_$bit D
      snap::add net ${p}dc$bit signal - ${p}dc$bit ${p}c_$bit D
      snap::add net ${p}a_q$bit signal ${p}a_$bit QN ${p}n_$bit A
      snap::add net ${p}c_q$bit signal ${p}c_$bit QN ${p}n_$bit B
      if {$bit == 0} {
        snap::add net ${p}n$bit signal ${p}n_$bit Y ${p}x_$bit A
      } else {
        snap::add net ${p}n$bit signal ${p}n_$bit Y ${p}x_$bit A
      }
      set sinks [list ${p}b_$bit D]
      if {$bit < 7} {
        lappend sinks ${p}x_[expr {$bit + 1}] B
      }
      snap::add net ${p}x$bit signal ${p}x_$bit Y {*}$sinks
      snap::add net ${p}b_q$bit signal ${p}b_$bit QN - ${p}q$bit
      lappend clock ${p}a_$bit CLK ${p}c_$bit CLK ${p}b_$bit CLK
    }
  }
  snap::add net clk clock {*}$clock

  # buffers in the way of any array near the structures
  set previous [list - din]
  for {set index 0} {$index < 160} {incr index} {
    set row [expr {9 + int(rand() * 22)}]
    set x [expr {7000 + int(rand() * 20000)}]
    snap::add inst f_$index BUFx2_ASAP7_75t_R $x [row_y $row] [row_orient $row] placed
    snap::add net f$index signal {*}$previous f_$index A
    set previous [list f_$index Y]
  }
  snap::add net fout signal {*}$previous - dout

  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
  foreach lane {0 1} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set p l${lane}_
      snap::add slack func_slow ${p}b_$bit D [expr {-40 - 5 * $bit}] 12 core_clock
      snap::add slack func_fast ${p}b_$bit D 35 8 core_clock
      foreach source {a c} {
        snap::add slack func_slow ${p}${source}_$bit D 60 20 core_clock
        snap::add slack func_fast ${p}${source}_$bit D 120 15 core_clock
      }
      foreach inst [list ${p}a_$bit ${p}c_$bit ${p}n_$bit ${p}x_$bit] {
        snap::add islack func_slow $inst [expr {-40 - 5 * $bit}]
      }
    }
  }
  foreach port $outputs {
    snap::add slack func_slow - $port 100 30 core_clock
    snap::add slack func_fast - $port 150 25 core_clock
  }
  uplevel 1 $extra
  return [snap::write [file join $work $name.txt]]
}

# cells of a plan, all checked against the rows and one another
proc check_plan {name snapshot {symmetry X+Y}} {
  global work row_sites
  set snapshot_records [records::read $snapshot "sdp-snapshot 1"]
  set plan [engine::records plan $snapshot [file join $work $name.plan] "sdp-plan 1"]
  set inputs [sites::model_inputs $snapshot_records]
  set masters [dict get $inputs masters]
  set rows [dict get $inputs rows]
  check::equal [records::of $plan digest] [records::of $snapshot_records digest] "$name: plan digest"

  set insts {}
  foreach inst [records::of $snapshot_records inst] {
    lassign $inst inst_name master x y orient status
    dict set insts $inst_name [list $master $x $y $orient $status]
  }
  set padding 0.20
  foreach param [records::of $snapshot_records param] {
    if {[lindex $param 0] eq "padding_fraction"} {
      set padding [lindex $param 1]
    }
  }

  # the plan repeats the site model
  set sites_records [engine::records sites $snapshot [file join $work $name.sites] "sdp-sites 1"]
  foreach type {model srow band mask} {
    check::same_set [records::of $plan $type] [records::of $sites_records $type] "$name: $type records of the plan against sdp-engine sites"
  }

  # obstacles: fixed and physical-only cells, and hard blockages
  set masked {}
  dict for {inst data} $insts {
    lassign $data master x y orient status
    set class [dict get $masters $master class]
    if {$status in {fixed firm locked cover} || [sites::physical_only $class]} {
      foreach item [sites::covered $rows $x $y [dict get $masters $master width]] {
        dict set masked $item "fixed $inst"
      }
    }
  }
  foreach blockage [records::of $snapshot_records blockage] {
    lassign $blockage bx0 by0 bx1 by1 kind
    if {$kind ne "hard"} continue
    set index 0
    foreach row $rows {
      lassign $row row_y row_name site_name row_x row_orient count step
      if {$by0 < $row_y + 270 && $row_y < $by1} {
        for {set site 0} {$site < $count} {incr site} {
          set sx [expr {$row_x + $site * $step}]
          if {$bx0 < $sx + $step && $sx < $bx1} {
            dict set masked "$index $site" blockage
          }
        }
      }
      incr index
    }
  }

  set arrays {}
  foreach array [records::of $plan array] {
    dict set arrays [lindex $array 0] $array
  }
  set bands {}
  foreach band [records::of $plan band] {
    dict set bands [lindex $band 0] [lrange $band 1 end]
  }
  check::that {[dict size $arrays] > 0} "$name: no array planned"

  set placed {}
  set occupied {}
  foreach {type records_of} {cell array displace displaced} {
    foreach record [records::of $plan $type] {
      lassign $record owner inst x y orient
      if {![dict exists $insts $inst]} {
        check::fail "$name: $type of unknown instance $inst"
        continue
      }
      set master [lindex [dict get $insts $inst] 0]
      set data [dict get $masters $master]
      set width [dict get $data width]
      set span [expr {int(ceil(double($width) / 54))}]
      set row_index [lsearch -integer -index 0 $rows $y]
      if {$row_index < 0} {
        check::fail "$name: $inst at y $y is on no row"
        continue
      }
      lassign [lindex $rows $row_index] row_y row_name site_name row_x row_orient count step
      set site [expr {($x - $row_x) / $step}]
      check::that {($x - $row_x) % $step == 0} "$name: $inst x $x is not on a site"
      check::that {$site >= 0 && $site + $span <= $count} "$name: $inst leaves its row"
      check::that {$orient in [sites::orients $row_orient [dict get $data symmetry]]} \
          "$name: $inst is $orient in a $row_orient row with symmetry [dict get $data symmetry]"
      if {[sites::logic_class [dict get $data class]] && $orient in {N FN FS S}} {
        set via [sites::pin_meets_via $inputs $master $x $y $orient]
        check::that {$via eq ""} "$name: a pin of $inst meets the via keep-out [lindex $via 0]"
      }
      for {set s $site} {$s < $site + $span} {incr s} {
        if {[dict exists $masked "$row_index $s"]} {
          check::fail "$name: $inst covers a [dict get $masked "$row_index $s"] site ($row_index $s)"
          break
        }
        if {[dict exists $occupied "$row_index $s"]} {
          check::fail "$name: $inst overlaps [dict get $occupied "$row_index $s"]"
          break
        }
        dict set occupied "$row_index $s" $inst
      }
      lappend placed [list $type $owner $inst $row_index $site $span]

      # the array cell lies in its array box and that box in its band
      if {$type eq "cell"} {
        if {![dict exists $arrays $owner]} {
          check::fail "$name: cell of unknown array $owner"
          continue
        }
        lassign [dict get $arrays $owner] id path band ax0 ay0 ax1 ay1
        check::that {$ax0 <= $x && $x + $width <= $ax1 && $ay0 <= $y && $y + 270 <= $ay1} \
            "$name: $inst is outside the box of array $owner"
        if {[check::that {[dict exists $bands $band]} "$name: array $owner names unknown band $band"]} {
          lassign [dict get $bands $band] bx0 bx1 row_low row_high
          check::that {$bx0 <= $ax0 && $ax1 <= $bx1 && [row_y $row_low] <= $ay0 && $ay1 <= [row_y [expr {$row_high + 1}]]} \
              "$name: array $owner leaves band $band"
        }
      }
    }
  }

  # padding to the right of every array cell stays free
  foreach item $placed {
    lassign $item type owner inst row site span
    if {$type ne "cell"} continue
    set reserve [expr {max(1, int(ceil($padding * $span - 1e-9)))}]
    for {set s [expr {$site + $span}]} {$s < $site + $span + $reserve} {incr s} {
      if {[dict exists $occupied "$row $s"]} {
        check::fail "$name: padding site $s right of $inst holds [dict get $occupied "$row $s"]"
        break
      }
    }
  }

  # every cell under an array is displaced
  set displaced [lmap record [records::of $plan displace] {lindex $record 1}]
  set in_arrays [lmap record [records::of $plan cell] {lindex $record 1}]
  dict for {inst data} $insts {
    lassign $data master x y orient status
    if {$status ne "placed" || $inst in $in_arrays} continue
    set width [dict get $masters $master width]
    foreach record [records::of $plan cell] {
      lassign $record array other cx cy
      set other_width [dict get $masters [lindex [dict get $insts $other] 0] width]
      if {$cy == $y && $x < $cx + $other_width && $cx < $x + $width} {
        check::that {$inst in $displaced} "$name: $inst lies under array cell $other and is not displaced"
        break
      }
    }
  }

  foreach left [records::of $plan left] {
    lassign $left inst path reason figure
    check::that {$reason in {not_critical irregular narrow no_fit shared_cell}} "$name: left reason $reason"
    check::that {[check::is_number $figure]} "$name: left figure $figure"
  }
  foreach trial [records::of $plan trial] {
    foreach array [lrange $trial 2 end] {
      check::that {[dict exists $arrays $array]} "$name: trial [lindex $trial 0] names unknown array $array"
    }
  }
  return $plan
}

set plan [check_plan symmetric [build symmetric]]

# the two lanes are two datapaths of one structure, each with its array
set lanes {}
foreach path [records::of $plan datapath] {
  lassign $path id structure lane width
  if {$width == 8} {
    dict set lanes $id [list $structure $lane]
  }
}
if {[check::equal [dict size $lanes] 2 "eight-bit datapaths in the two-lane case"]} {
  check::equal [llength [lsort -unique [lmap item [dict values $lanes] {lindex $item 0}]]] 1 "structures of the two lanes"
  check::equal [llength [lsort -unique [lmap item [dict values $lanes] {lindex $item 1}]]] 2 "lane numbers"
  foreach id [dict keys $lanes] {
    check::that {[llength [lmap array [records::of $plan array] {expr {[lindex $array 1] eq $id ? 1 : [continue]}}]] == 1} \
        "datapath $id has no array of its own"
  }
}

# masters without Y symmetry may only take N or FS, mirrored lane or not
check_plan no_mirror [build no_mirror X]

# hard blockages over every row beside the structures cut the bands there
check_plan cut [build cut X+Y {
  snap::add blockage [site_x 180] [row_y 0] [site_x 184] [row_y 40] hard
  snap::add blockage [site_x 330] [row_y 0] [site_x 333] [row_y 40] hard
}]

# vias on the rails near the structure
check_plan vias [build vias X+Y {
  for {set row 10} {$row < 30} {incr row 3} {
    foreach site {170 190 230} {
      set x [site_x $site]
      set y [row_y $row]
      snap::add via [expr {$x - 60}] [expr {$y - 60}] [expr {$x + 60}] [expr {$y + 60}] M2+V2+M3+V3+M4+V4+M5
    }
  }
}]
# a design that meets timing has no TNS to share: with every datapath made a
# candidate, each candidate's share is zero, never undefined
set met [build met X+Y {
  snap::remove param
  snap::params {candidate_fraction 1}
  snap::remove slack
  snap::remove islack
  foreach lane {0 1} {
    for {set bit 0} {$bit < 8} {incr bit} {
      foreach source {a b c} {
        snap::add slack func_slow l${lane}_${source}_$bit D 90 20 core_clock
        snap::add slack func_fast l${lane}_${source}_$bit D 150 15 core_clock
      }
      foreach inst [list l${lane}_a_$bit l${lane}_c_$bit l${lane}_n_$bit l${lane}_x_$bit] {
        snap::add islack func_slow $inst 90
      }
    }
  }
}]
set plan [engine::records plan $met [file join $work met.plan] "sdp-plan 1"]
set candidates [records::of $plan candidate]
check::that {[llength $candidates] > 0} "met: every datapath is a candidate with candidate_fraction 1"
foreach candidate $candidates {
  lassign $candidate datapath wns tns
  check::that {[check::is_number $tns] && $tns == 0} "met: candidate $datapath has TNS share $tns, not 0"
}

check::finish
