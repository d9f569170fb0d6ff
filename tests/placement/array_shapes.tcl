set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check db cases snapshot sites plan extract arrays} {
  source [file join $tests lib $library.tcl]
}

set rule [check::env SDP_ARRAY_RULE]
set case [check::env SDP_CASE]
check::begin array_${rule}_$case
set dir [check::workdir array_${rule}_$case]
cases::load $case
db::load_frontend
set config [cases::config $case $dir {array_method grid}]
lassign [db::try [list sdp::extract -config $config -out [file join $dir out]]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::extract failed: $message"
}
set start [check::need_file [file join $dir out snapshot.txt] "snapshot"]

# snapshot lines, with the instance records as a dict of name to fields
set lines [split [string trimright [check::read_text $start] \n] \n]
set masters {}
set insts {}
set row_orients {}
set core_x0 ""
set core_sites 0
foreach line $lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    site {
      lassign $fields - name site_width row_height
    }
    master {
      dict set masters [lindex $fields 1] [lrange $fields 3 4]
    }
    row {
      lassign $fields - name site x y orient count
      dict set row_orients $y $orient
      if {$core_x0 eq "" || $x < $core_x0} {
        set core_x0 $x
      }
      set core_sites [expr {max($core_sites, $count)}]
    }
    inst {
      dict set insts [lindex $fields 1] [lrange $fields 2 end]
    }
  }
}
set row_ys [lsort -integer [dict keys $row_orients]]
set row_count [llength $row_ys]
set row_y0 [lindex $row_ys 0]
set buffer BUFx2_ASAP7_75t_R
if {![dict exists $masters $buffer]} {
  check::stop "test case: the snapshot of $case has no master $buffer for the filler cells"
}

proc movable {fields} {
  return [expr {[lindex $fields 4] eq "placed"}]
}

# row that holds the centre of a cell at Y
proc centre_row {master y} {
  global row_y0 row_height row_count masters
  set height [lindex [dict get $masters $master] 1]
  set row [expr {int(floor(($y + $height / 2.0 - $row_y0) / $row_height))}]
  return [expr {min(max($row, 0), $row_count - 1)}]
}

# sites that each instance covers, in the row that holds its centre
proc covered {insts} {
  global masters core_x0 site_width
  set taken {}
  dict for {name fields} $insts {
    lassign $fields master x y
    set row [centre_row $master $y]
    set width [lindex [dict get $masters $master] 0]
    set first [expr {int(floor(double($x - $core_x0) / $site_width))}]
    set last [expr {int(ceil(double($x + $width - $core_x0) / $site_width))}]
    for {set site $first} {$site < $last} {incr site} {
      dict set taken "$row $site" 1
    }
  }
  return $taken
}

proc on_grid {insts} {
  global row_y0 row_height
  dict map {name fields} $insts {
    if {[movable $fields]} {
      lset fields 2 [expr {$row_y0 + $row_height * [centre_row [lindex $fields 0] [lindex $fields 2]]}]
    }
    set fields
  }
}

proc raised {insts offset} {
  dict map {name fields} $insts {
    if {[movable $fields]} {
      lset fields 2 [expr {[lindex $fields 2] + $offset}]
    }
    set fields
  }
}

# movable cells spread along the rows by SCALE about their centroid, kept
# inside the core
proc spread {insts scale} {
  global core_x0 core_sites site_width
  set xs {}
  dict for {name fields} $insts {
    if {[movable $fields]} {
      lappend xs [lindex $fields 1]
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set low_x [expr {$mean_x + $scale * ([tcl::mathfunc::min {*}$xs] - $mean_x)}]
  set high_x [expr {$mean_x + $scale * ([tcl::mathfunc::max {*}$xs] - $mean_x)}]
  set core_x1 [expr {$core_x0 + $site_width * ($core_sites - 40)}]
  if {$high_x - $low_x > $core_x1 - $core_x0} {
    check::stop "test case: the cells spread by $scale do not fit the core"
  }
  set shift_x [expr {max(0, $core_x0 - $low_x) - max(0, $high_x - $core_x1)}]
  dict map {name fields} $insts {
    if {[movable $fields]} {
      lset fields 1 [expr {round($mean_x + $scale * ([lindex $fields 1] - $mean_x) + $shift_x)}]
    }
    set fields
  }
}

# filler buffers on the rows that bring each window to TARGET
proc filled {insts target} {
  global buffer masters core_x0 site_width row_y0 row_height row_count core_sites row_orients
  set width [expr {int(ceil([lindex [dict get $masters $buffer] 0] / double($site_width)))}]
  set index 0
  foreach item [arrays::fill_sites $row_count $core_sites [covered $insts] $target $width 3] {
    lassign $item row site
    set y [expr {$row_y0 + $row_height * $row}]
    dict set insts filler_$index [list $buffer [expr {$core_x0 + $site_width * $site}] $y \
        [dict get $row_orients $y] placed]
    incr index
  }
  return $insts
}

proc write_variant {name insts} {
  global lines dir
  set out {}
  set written 0
  foreach line $lines {
    set type [lindex $line 0]
    if {$type eq "inst"} continue
    if {!$written && $type in {port net via clock scene slack islack end}} {
      dict for {inst fields} $insts {
        lappend out [join [list inst $inst {*}$fields] " "]
      }
      set written 1
    }
    lappend out $line
  }
  set path [file join $dir $name.txt]
  check::write_text $path "[join $out \n]\n"
  return $path
}

# padded width of an array's lane cells over the free sites of its box,
# with the share that rounding the box to whole rows and sites allows
proc box_density {model array} {
  set site_width [dict get $model site_width]
  set row_height [dict get $model row_height]
  set padded 0
  foreach cell [dict get $array cells] {
    set inst [lindex $cell 0]
    if {![dict exists $model shared $inst]} {
      incr padded [arrays::padded_sites $model $inst]
    }
  }
  lassign [dict get $array box] bx0 by0 bx1 by1
  set free 0
  dict for {y row} [dict get $model rows] {
    lassign $row index x0
    if {$y < $by0 || $y + $row_height > $by1} continue
    for {set x $bx0} {$x + $site_width <= $bx1} {incr x $site_width} {
      if {![dict exists $model masked "$index [expr {($x - $x0) / $site_width}]"]} {
        incr free
      }
    }
  }
  set rows [expr {($by1 - $by0) / $row_height}]
  set sites [expr {($bx1 - $bx0) / $site_width}]
  return [list [expr {double($padded) / $free}] [expr {1.0 / $rows + 1.0 / $sites}] $free $sites $rows \
      [expr {$rows * $sites - $free}]]
}

# the box of every cluster, a shape sized to its contents, is square and
# holds its padded width at a density between 0.4 and 0.9; the lane on the
# row grid, half a row up and with its fill 100 units up has one height,
# which only the density sets, and the dense fill gives a lower one
proc check_density {models} {
  set heights {}
  dict for {name model} $models {
    set site_width [dict get $model site_width]
    set row_height [dict get $model row_height]
    check::that {[llength [dict get $model bands]] == 1} "$name: [llength [dict get $model bands]] bands, the case expects one band of every row"
    dict for {id array} [dict get $model arrays] {
      if {[arrays::bit_ordered $model [arrays::lane_rows $model $array]]} {
        check::note "$name: array $id is a bit grid, whose size need not follow the density"
        continue
      }
      lassign [box_density $model $array] ratio rounding free sites rows masked
      dict set heights $name $rows
      set aspect [expr {double($sites * $site_width) / ($rows * $row_height)}]
      check::note [format "%s: array %s of %d by %d sites, padded width over free sites %.3f, width over height %.3f" \
          $name $id $sites $rows $ratio $aspect]
      check::that {$ratio >= 0.4 * (1 - $rounding) && $ratio <= 0.9 * (1 + $rounding)} \
          [format "%s: the box of array %s holds its padded width at %.3f, outside 0.4 to 0.9" $name $id $ratio]
      set square [expr {2.0 / $rows + 1.0 / $sites + double($masked) / ($sites * $rows)}]
      check::that {abs($aspect - 1) <= $square} \
          [format "%s: the box of array %s is %d sites wide and %d rows high, %.1f%% off square, more than the %.1f%% of rounding" \
               $name $id $sites $rows [expr {100 * abs($aspect - 1)}] [expr {100 * $square}]]
    }
  }
  check::that {[dict size $heights] > 0} "no variant has a cluster, so no array is known to be sized by the density"
  foreach name {half offset dense} {
    if {![check::that {[dict exists $heights grid] && [dict exists $heights $name]} "no cluster on the row grid or $name to compare"]} {
      continue
    }
    set grid [dict get $heights grid]
    set other [dict get $heights $name]
    if {$name eq "dense"} {
      check::that {$other < $grid} "dense: the array is $other rows high, the sparser fill on the row grid gives $grid"
    } else {
      check::that {abs($other - $grid) <= 1} "$name: the array is $other rows high, on the row grid $grid"
    }
  }
}

# variants: as placed; spread along the rows; filled to 0.55 on the rows,
# then half a row up, and with the lane as placed and the fill 100 units
# up; filled to 0.95 on the rows
set grid [filled [on_grid $insts] 0.55]
set fill [dict filter $grid key filler_*]
set variants [dict create \
    placed $insts \
    spread [spread $insts 2.5] \
    grid $grid \
    half [raised $grid 135] \
    offset [dict merge $insts [raised $fill 100]] \
    dense [filled [on_grid $insts] 0.95]]

set models {}
dict for {name variant} $variants {
  set snapshot [write_variant $name $variant]
  set plan_path [file join $dir $name.plan]
  engine::records plan $snapshot $plan_path "sdp-plan 1"
  dict set models $name [arrays::model $snapshot $plan_path]
  check::that {[dict size [dict get $models $name arrays]] > 0} "$name: no array planned"
}

switch $rule {
  cluster {
    set clusters 0
    dict for {name model} $models {
      incr clusters [arrays::check_cluster $model $name]
    }
    check::that {$clusters > 0} "no variant of $case has an array in a cluster shape, so the cluster rule is not exercised"
  }
  displaced {
    set judged 0
    dict for {name model} $models {
      incr judged [arrays::check_displaced $model $name]
    }
    check::that {$judged > 0} "no displaced cell of $case has a free site inside an array box nearer than the box edge"
  }
  density {
    check_density $models
  }
  default {
    check::stop "unknown rule $rule"
  }
}
check::finish
