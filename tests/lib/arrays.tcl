namespace eval arrays {}

# a snapshot and its plan as one dict: masters, instances, nets, the site
# model of the plan, arrays with their cells, shared and slice holders,
# displaced and left records
proc arrays::model {snapshot_path plan_path} {
  set snapshot [records::read $snapshot_path "sdp-snapshot 1"]
  set plan [plan::read $plan_path]
  set model [dict create units 1000 padding 0.20 masters {} insts {} nets {} rows {} masked {} \
      arrays [plan::arrays $plan] shared {} holders {} bits {} displaced {} left {}]

  foreach record [records::of $snapshot units] {
    dict set model units [lindex $record 0]
  }
  foreach param [records::of $snapshot param] {
    if {[lindex $param 0] eq "padding_fraction"} {
      dict set model padding [lindex $param 1]
    }
  }
  foreach master [records::of $snapshot master] {
    lassign $master name class width height
    dict set model masters $name [list $width $height]
  }
  foreach inst [records::of $snapshot inst] {
    lassign $inst name master x y orient status
    dict set model insts $name [list $master $x $y $status]
  }
  set nets {}
  foreach net [records::of $snapshot net] {
    set pins [lrange $net 2 end]
    set members {}
    foreach {inst pin} $pins {
      if {$inst ne "-"} {
        lappend members $inst
      }
    }
    foreach inst $members {
      dict lappend nets $inst $members
    }
  }
  dict set model nets $nets

  # site model as the plan repeats it
  set model_records [records::of $plan model]
  if {[llength $model_records] != 1} {
    check::stop "$plan_path: [llength $model_records] model records, expected one"
  }
  lassign [lindex $model_records 0] row_height site_width
  dict set model row_height $row_height
  dict set model site_width $site_width
  set rows {}
  foreach row [records::of $plan srow] {
    lassign $row index name y orient x0 x1
    dict set rows $y [list $index $x0 $x1]
  }
  dict set model rows $rows
  set masked {}
  foreach mask [records::of $plan mask] {
    lassign $mask row low high
    for {set site $low} {$site <= $high} {incr site} {
      dict set masked "$row $site" 1
    }
  }
  dict set model masked $masked
  dict set model bands [records::of $plan band]

  foreach record [records::of $plan shared] {
    lassign $record path inst
    dict lappend model shared $inst $path
    arrays::hold model $inst $path
  }
  foreach record [records::of $plan slice] {
    lassign $record path bit inst
    dict set model bits $inst $bit
    arrays::hold model $inst $path
  }
  dict set model displaced [records::of $plan displace]
  dict set model left [records::of $plan left]
  return $model
}

proc arrays::hold {model_name inst path} {
  upvar $model_name model
  set holders {}
  if {[dict exists $model holders $inst]} {
    set holders [dict get $model holders $inst]
  }
  if {$path ni $holders} {
    lappend holders $path
  }
  dict set model holders $inst $holders
}

proc arrays::width {model inst} {
  set master [lindex [dict get $model insts $inst] 0]
  return [lindex [dict get $model masters $master] 0]
}

proc arrays::height {model inst} {
  set master [lindex [dict get $model insts $inst] 0]
  return [lindex [dict get $model masters $master] 1]
}

proc arrays::span {model inst} {
  return [expr {int(ceil(double([arrays::width $model $inst]) / [dict get $model site_width] - 1e-9))}]
}

# padding sites to the right of a cell, at least one
proc arrays::reserve {model inst} {
  return [expr {max(1, int(ceil([dict get $model padding] * [arrays::span $model $inst] - 1e-9)))}]
}

proc arrays::padded_sites {model inst} {
  return [expr {[arrays::span $model $inst] + [arrays::reserve $model $inst]}]
}

# row index and first site of a location on the row grid, or "" off it
proc arrays::site_of {model x y} {
  if {![dict exists $model rows $y]} {
    return ""
  }
  lassign [dict get $model rows $y] row x0
  set offset [expr {$x - $x0}]
  if {$offset % [dict get $model site_width] != 0} {
    return ""
  }
  return [list $row [expr {$offset / [dict get $model site_width]}]]
}

# sites of every array cell and its padding, each "ROW SITE" to its owner
proc arrays::array_sites {model} {
  set occupied {}
  dict for {id array} [dict get $model arrays] {
    foreach cell [dict get $array cells] {
      lassign $cell inst x y
      set place [arrays::site_of $model $x $y]
      if {$place eq ""} {
        check::fail "array cell $inst of $id at $x $y is not on a site"
        continue
      }
      lassign $place row site
      set span [arrays::span $model $inst]
      for {set s $site} {$s < $site + $span + [arrays::reserve $model $inst]} {incr s} {
        dict set occupied "$row $s" [expr {$s < $site + $span ? "$inst" : "padding of $inst"}]
      }
    }
  }
  return $occupied
}

proc arrays::centre {model inst x y} {
  return [list [expr {$x + [arrays::width $model $inst] / 2.0}] [expr {$y + [arrays::height $model $inst] / 2.0}]]
}

proc arrays::inside {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}]
}

# RUN free sites in a row from SITE on, none masked or taken
proc arrays::run_free {model taken row site run} {
  set masked [dict get $model masked]
  for {set s $site} {$s < $site + $run} {incr s} {
    if {[dict exists $masked "$row $s"] || [dict exists $taken "$row $s"]} {
      return 0
    }
  }
  return 1
}

# rows of an array's lane cells, bottom up, each a list of {inst planned_x}
# in planned order; a mirror about a row boundary or a vertical edge is
# undone so that the rows read as the lane's own global placement
proc arrays::lane_rows {model array} {
  set rows {}
  foreach cell [dict get $array cells] {
    lassign $cell inst x y
    if {[dict exists $model shared $inst]} continue
    dict lappend rows $y [list $inst $x]
  }
  set mirror [dict get $array mirror]
  set ys [lsort -integer [dict keys $rows]]
  if {$mirror in {x xy}} {
    set ys [lreverse $ys]
  }
  set result {}
  foreach y $ys {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$mirror in {y xy}} {
      set row [lreverse $row]
    }
    lappend result $row
  }
  return $result
}

# bits never fall going up the rows, or never rise: a bit grid
proc arrays::bit_ordered {model rows} {
  set rising 1
  set falling 1
  set previous ""
  foreach row $rows {
    set bits [lmap cell $row {dict get $model bits [lindex $cell 0]}]
    set low [tcl::mathfunc::min {*}$bits]
    set high [tcl::mathfunc::max {*}$bits]
    if {$previous ne ""} {
      lassign $previous previous_low previous_high
      if {$low < $previous_high} {
        set rising 0
      }
      if {$high > $previous_low} {
        set falling 0
      }
    }
    set previous [list $low $high]
  }
  return [expr {$rising || $falling}]
}

# cluster rule on every array that is not a bit grid: rows of equal padded
# width follow global placement y, and within a row cells follow global
# placement x; a pair is out of order only when both its left edges and its
# centres are reversed. Returns the number of clusters checked.
proc arrays::check_cluster {model label} {
  set clusters 0
  dict for {id array} [dict get $model arrays] {
    set rows [arrays::lane_rows $model $array]
    if {[llength $rows] < 2 || [arrays::bit_ordered $model $rows]} {
      check::note "$label: array $id is a bit grid of [llength $rows] rows"
      continue
    }
    incr clusters
    set failures 0

    # rows of equal padded width, to within the widest padded cell
    set widths [lmap row $rows {
      tcl::mathop::+ {*}[lmap cell $row {arrays::padded_sites $model [lindex $cell 0]}]
    }]
    set widest [tcl::mathfunc::max {*}[lmap row $rows {
      tcl::mathfunc::max {*}[lmap cell $row {arrays::padded_sites $model [lindex $cell 0]}]
    }]]
    set mean [expr {[tcl::mathop::+ {*}$widths] / double([llength $widths])}]
    set index 0
    foreach width $widths {
      check::that {abs($width - $mean) <= $widest} \
          [format "%s: array %s row %d holds %d padded sites, the rows %.1f on average and the widest cell %d" \
               $label $id $index $width $mean $widest]
      incr index
    }

    set previous_high ""
    set index 0
    foreach row $rows {
      set ys [lmap cell $row {lindex [dict get $model insts [lindex $cell 0]] 2}]
      set low [tcl::mathfunc::min {*}$ys]
      if {$previous_high ne "" && $low < [lindex $previous_high 0]} {
        incr failures
        if {$failures <= 5} {
          set inst [lindex $row [lsearch -exact $ys $low] 0]
          check::fail "$label: array $id row $index holds [ex::plain $inst] at global y $low, below [ex::plain [lindex $previous_high 1]] at [lindex $previous_high 0] in the row under it"
        }
      }
      set high [tcl::mathfunc::max {*}$ys]
      set previous_high [list $high [lindex $row [lsearch -exact $ys $high] 0]]

      for {set i 0} {$i < [llength $row]} {incr i} {
        set first [lindex $row $i 0]
        lassign [dict get $model insts $first] master first_x first_y
        set first_centre [lindex [arrays::centre $model $first $first_x $first_y] 0]
        for {set j [expr {$i + 1}]} {$j < [llength $row]} {incr j} {
          set second [lindex $row $j 0]
          lassign [dict get $model insts $second] master second_x second_y
          set second_centre [lindex [arrays::centre $model $second $second_x $second_y] 0]
          if {$second_x < $first_x && $second_centre < $first_centre} {
            incr failures
            if {$failures <= 5} {
              check::fail "$label: array $id row $index places [ex::plain $first] (global x $first_x) before [ex::plain $second] (global x $second_x)"
            }
          }
        }
      }
      incr index
    }
    if {$failures > 5} {
      check::fail "$label: array $id has [expr {$failures - 5}] more cells out of global-placement order"
    }
    check::note "$label: array $id is a cluster of [llength $rows] rows, $failures out of order"
  }
  return $clusters
}

# shared cells of one datapath with array cells on their nets join the
# array near those cells; cells held by several datapaths are left.
# Returns the number of cells that joined and of cells held by several.
proc arrays::check_shared {model label} {
  set arrays [dict get $model arrays]
  set in_array {}
  dict for {id array} $arrays {
    foreach cell [dict get $array cells] {
      dict set in_array [lindex $cell 0] [list $id {*}[lrange $cell 1 end]]
    }
  }
  set left {}
  foreach record [dict get $model left] {
    lassign $record inst path reason
    dict lappend left $inst $reason
  }
  set occupied [arrays::array_sites $model]
  foreach record [dict get $model displaced] {
    lassign $record trial inst x y
    set place [arrays::site_of $model $x $y]
    if {$place eq ""} continue
    lassign $place row site
    for {set s $site} {$s < $site + [arrays::span $model $inst]} {incr s} {
      dict set occupied "$row $s" $inst
    }
  }
  set reach [expr {10.0 * [dict get $model units]}]
  set joined 0
  set several 0

  dict for {inst paths} [dict get $model shared] {
    set holders [dict get $model holders $inst]
    set reasons [expr {[dict exists $left $inst] ? [dict get $left $inst] : {}}]
    if {[llength $holders] > 1} {
      incr several
      if {[dict exists $in_array $inst]} {
        check::fail "$label: [ex::plain $inst], held by datapaths $holders, is placed in array [lindex [dict get $in_array $inst] 0]"
      }
      check::that {"shared_cell" in $reasons} \
          "$label: [ex::plain $inst], held by datapaths $holders, has no shared_cell left record (reasons: $reasons)"
      continue
    }
    set path [lindex $holders 0]
    set own [dict keys [dict filter $arrays script {id array} {expr {[dict get $array datapath] eq $path}}]]
    if {[llength $own] == 0} {
      check::that {![dict exists $in_array $inst]} "$label: [ex::plain $inst] joined an array although datapath $path has none"
      continue
    }
    set id [lindex $own 0]
    set array [dict get $arrays $id]
    set box [dict get $array box]

    # cells of the array on the shared cell's nets: lane cells, and shared
    # cells that joined it, which may have joined earlier and then count
    set members {}
    foreach cell [dict get $array cells] {
      dict set members [lindex $cell 0] [lrange $cell 1 2]
    }
    set lane {}
    set joined_neighbours {}
    if {[dict exists $model nets $inst]} {
      foreach net_members [dict get $model nets $inst] {
        foreach other $net_members {
          if {$other eq $inst || ![dict exists $members $other]} continue
          if {[dict exists $model shared $other]} {
            dict set joined_neighbours $other 1
          } else {
            dict set lane $other 1
          }
        }
      }
    }
    set width [arrays::width $model $inst]
    set height [arrays::height $model $inst]
    set padded [arrays::padded_sites $model $inst]
    set diagonal [expr {hypot($width, $height)}]
    set centroids {}
    foreach subset [arrays::subsets [lrange [dict keys $joined_neighbours] 0 5]] {
      set counted [concat [dict keys $lane] $subset]
      if {[llength $counted] == 0} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach other $counted {
        lassign [arrays::centre $model $other {*}[dict get $members $other]] cx cy
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
      }
      set centroid [list [expr {$sum_x / [llength $counted]}] [expr {$sum_y / [llength $counted]}]]
      lappend centroids [list $centroid [arrays::nearest_free $model $occupied $box $width $height $padded $centroid] [llength $counted]]
    }
    if {[llength $centroids] == 0} {
      if {[dict exists $in_array $inst]} {
        check::fail "$label: [ex::plain $inst] has no cell of array $id on its nets and joined it"
      }
      check::that {"shared_cell" in $reasons} "$label: [ex::plain $inst] has no cell of array $id on its nets and no shared_cell left record"
      continue
    }

    if {![dict exists $in_array $inst]} {
      check::that {"shared_cell" in $reasons} "$label: [ex::plain $inst] of datapath $path neither joined array $id nor was left as shared_cell"
      set reachable 1
      foreach item $centroids {
        set nearest [lindex $item 1]
        if {$nearest eq "" || [lindex $nearest 0] > $reach - $diagonal} {
          set reachable 0
        }
      }
      if {$reachable} {
        set nearest [lindex $centroids 0 1]
        check::fail "$label: [ex::plain $inst] was left although the free site [lrange $nearest 1 2] in array $id lies [format %.0f [lindex $nearest 0]] from the centroid of its array cells"
      }
      continue
    }
    lassign [dict get $in_array $inst] owner x y
    incr joined
    if {![check::equal $owner $id "$label: array that [ex::plain $inst] of datapath $path joined"]} {
      continue
    }
    check::that {[arrays::inside $box $x $y [expr {$x + $padded * [dict get $model site_width]}] [expr {$y + $height}]]} \
        "$label: [ex::plain $inst] at $x $y with its padding leaves the box $box of array $id"

    # one centroid, with or without the shared cells that joined before,
    # must be within reach and have no free site much nearer
    set accepted ""
    set reports {}
    foreach item $centroids {
      lassign $item centroid nearest count
      lassign $centroid target_x target_y
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $y + $height / 2.0 - $target_y)}]
      set report "[format %.0f $distance] from the centroid of $count array cells"
      if {$nearest ne ""} {
        append report ", the free site [lrange $nearest 1 2] [format %.0f [lindex $nearest 0]]"
      }
      lappend reports $report
      if {$distance <= $reach && ($nearest eq "" || $distance <= [lindex $nearest 0] + $diagonal)} {
        set accepted $report
        break
      }
    }
    if {$accepted eq ""} {
      check::fail "$label: [ex::plain $inst] at $x $y is too far from its array cells ($reach at most): [join [lsort -unique $reports] {; }]"
    } else {
      check::note "$label: [ex::plain $inst] joined array $id $accepted"
    }
  }
  return [list $joined $several]
}

# displaced cells take no array cell, padding or other displaced cell, and
# a cell whose own row in an array box has a free site nearer than the box
# edge lands inside the box. Returns the number of such cells.
proc arrays::check_displaced {model label} {
  set occupied [arrays::array_sites $model]
  set taken $occupied
  set placed {}
  set failures 0
  foreach record [dict get $model displaced] {
    lassign $record trial inst x y
    set place [arrays::site_of $model $x $y]
    if {$place eq ""} {
      check::fail "$label: displaced [ex::plain $inst] at $x $y is not on a site"
      continue
    }
    lassign $place row site
    for {set s $site} {$s < $site + [arrays::span $model $inst]} {incr s} {
      set problem ""
      if {[dict exists $occupied "$row $s"]} {
        set problem "on [ex::plain [dict get $occupied "$row $s"]]"
      } elseif {[dict exists $taken "$row $s"] && [dict get $taken "$row $s"] ne $inst} {
        set problem "on displaced [ex::plain [dict get $taken "$row $s"]]"
      } elseif {[dict exists $model masked "$row $s"]} {
        set problem "on a masked site"
      }
      if {$problem ne ""} {
        incr failures
        if {$failures <= 10} {
          check::fail "$label: displaced [ex::plain $inst] of trial $trial at $x $y lies $problem (row $row site $s)"
        }
        break
      }
    }
    for {set s $site} {$s < $site + [arrays::span $model $inst]} {incr s} {
      dict set taken "$row $s" $inst
    }
    lappend placed [list $inst $x $y]
  }
  if {$failures > 10} {
    check::fail "$label: [expr {$failures - 10}] more displaced cells on taken sites"
  }

  set site_width [dict get $model site_width]
  set row_height [dict get $model row_height]
  set judged 0
  set inside 0
  set outside 0
  foreach item $placed {
    lassign $item inst x y
    lassign [dict get $model insts $inst] master global_x global_y
    set width [arrays::width $model $inst]
    set height [arrays::height $model $inst]
    set start [arrays::site_of $model $global_x $global_y]
    if {$start eq ""} continue
    lassign $start row global_site
    lassign [dict get $model rows $global_y] row row_x0
    set span [arrays::span $model $inst]
    dict for {id array} [dict get $model arrays] {
      set box [dict get $array box]
      lassign $box bx0 by0 bx1 by1
      if {![arrays::inside $box $global_x $global_y [expr {$global_x + $width}] [expr {$global_y + $height}]]} continue
      set edge [expr {min($global_x - $bx0 + $site_width, $bx1 - $global_x - $width + $site_width,
                          $global_y - $by0 + $row_height, $by1 - $global_y - $height + $row_height)}]
      set nearest ""
      set first [expr {int(ceil(double($bx0 - $row_x0) / $site_width))}]
      set last [expr {int(floor(double($bx1 - $row_x0) / $site_width)) - $span}]
      for {set site $first} {$site <= $last} {incr site} {
        if {[arrays::run_free $model $taken $row $site $span]} {
          set distance [expr {abs($site - $global_site) * $site_width}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest ne "" && $nearest < $edge} {
        incr judged
        if {[arrays::inside $box $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          incr inside
        } else {
          incr outside
          if {$outside <= 10} {
            check::fail "$label: displaced [ex::plain $inst] went to $x $y outside array $id, though its own row in the box has a free site $nearest away and the box edge is $edge away"
          }
        }
      }
    }
  }
  if {$outside > 10} {
    check::fail "$label: [expr {$outside - 10}] more displaced cells outside the box that held a nearer free site"
  }
  check::note "$label: [llength $placed] displaced cells, $judged with a free site in their own row of an array box nearer than its edge, $inside of them inside"
  return $judged
}

# buffer sites that bring every window of 40 sites of a row up to TARGET
# of its sites, tried in random order; TAKEN holds the "ROW SITE" items
# already covered
proc arrays::fill_sites {row_count site_count taken target width seed} {
  expr {srand($seed)}
  set result {}
  for {set row 0} {$row < $row_count} {incr row} {
    for {set start 0} {$start + 40 <= $site_count} {incr start 40} {
      set covered 0
      for {set s $start} {$s < $start + 40} {incr s} {
        incr covered [dict exists $taken "$row $s"]
      }
      set starts {}
      for {set site $start} {$site + $width <= $start + 40} {incr site} {
        lappend starts $site
      }
      foreach site [check::shuffled $starts] {
        if {$covered + $width > $target * 40} break
        set clear 1
        for {set s $site} {$s < $site + $width} {incr s} {
          if {[dict exists $taken "$row $s"]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        for {set s $site} {$s < $site + $width} {incr s} {
          dict set taken "$row $s" 1
        }
        lappend result [list $row $site]
        incr covered $width
      }
    }
  }
  return $result
}

proc arrays::subsets {items} {
  set result [list {}]
  foreach item $items {
    foreach subset $result {
      lappend result [concat $subset [list $item]]
    }
  }
  return $result
}

# the free site nearest CENTROID where a cell of WIDTH and HEIGHT and its
# padding fit inside BOX, as {distance x y}, or ""
proc arrays::nearest_free {model occupied box width height padded centroid} {
  lassign $centroid target_x target_y
  lassign $box bx0 by0 bx1 by1
  set site_width [dict get $model site_width]
  set nearest ""
  dict for {row_y row} [dict get $model rows] {
    lassign $row row_index row_x0
    if {$row_y < $by0 || $row_y + $height > $by1} continue
    set first [expr {int(ceil(double($bx0 - $row_x0) / $site_width))}]
    set last [expr {int(floor(double($bx1 - $row_x0) / $site_width)) - $padded}]
    for {set site $first} {$site <= $last} {incr site} {
      if {![arrays::run_free $model $occupied $row_index $site $padded]} continue
      set x [expr {$row_x0 + $site * $site_width}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $row_y + $height / 2.0 - $target_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $row_y]
      }
    }
  }
  return $nearest
}
