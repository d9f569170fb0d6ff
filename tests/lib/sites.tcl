namespace eval sites {
  variable physical_classes {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
}

proc sites::physical_only {class} {
  variable physical_classes
  return [expr {$class in $physical_classes || [string match ENDCAP* $class]
                || [string match *FILL* $class]}]
}

# a standard-cell master that the tool may place
proc sites::logic_class {class} {
  if {[sites::physical_only $class]} {
    return 0
  }
  return [expr {[string match CORE* $class] && $class ne "CORE_FEEDTHRU"}]
}

proc sites::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# a rect of a master in its own frame, placed at X Y in ORIENT
proc sites::place_rect {rect width height x y orient} {
  lassign $rect x0 y0 x1 y1
  switch $orient {
    N  { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    FN { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    FS { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    S  { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "orientation $orient is not placed in rows"
}

# legal orientations of a master in a row, from the row and SYMMETRY
proc sites::orients {row_orient symmetry} {
  set mirrored [expr {"Y" in [split $symmetry +]}]
  if {$row_orient eq "N"} {
    return [expr {$mirrored ? {N FN} : {N}}]
  }
  return [expr {$mirrored ? {FS S} : {FS}}]
}

# the snapshot as a dict of the parts that the site model uses
proc sites::model_inputs {records} {
  set layers {}
  foreach layer [records::of $records layer] {
    lassign $layer name index type
    dict set layers $name [list $index $type]
  }
  set site_width {}
  foreach site [records::of $records site] {
    dict set site_width [lindex $site 0] [lindex $site 1]
  }
  set masters {}
  foreach master [records::of $records master] {
    lassign $master name class width height symmetry site
    dict set masters $name [dict create class $class width $width height $height \
        symmetry $symmetry signal {}]
  }
  set uses {}
  foreach pin [records::of $records mpin] {
    lassign $pin master name direction use
    dict set uses $master/$name $use
  }
  foreach rect [records::of $records mrect] {
    lassign $rect master pin layer x0 y0 x1 y1
    if {[dict get $uses $master/$pin] in {power ground}} {
      continue
    }
    set shapes [dict get $masters $master signal]
    lappend shapes [list $layer [list $x0 $y0 $x1 $y1]]
    dict set masters $master signal $shapes
  }
  set rows {}
  foreach row [records::of $records row] {
    lassign $row name site x y orient count step
    lappend rows [list $y $name $site $x $orient $count $step [dict get $site_width $site]]
  }
  set rows [lsort -integer -index 0 $rows]

  # rows cut by a macro share the index of their y, and count their sites
  # from the leftmost origin at that y
  set first {}
  foreach row $rows {
    lassign $row y name site x
    if {![dict exists $first $y] || $x < [dict get $first $y]} {
      dict set first $y $x
    }
  }
  set ys [lsort -integer [dict keys $first]]
  set rows [lmap row $rows {
    lassign $row y name site x orient count step
    concat $row [lsearch -exact -integer $ys $y] [expr {($x - [dict get $first $y]) / $step}]
  }]
  set vias {}
  foreach via [records::of $records via] {
    lassign $via x0 y0 x1 y1 stack
    lappend vias [list [list $x0 $y0 $x1 $y1] [split $stack +]]
  }
  return [dict create layers $layers masters $masters rows $rows vias $vias]
}

# layers whose pin shapes a via stack bars: its own and the routing layer
# directly below its lowest layer
proc sites::barring_layers {layers stack} {
  set lowest ""
  foreach name $stack {
    set index [lindex [dict get $layers $name] 0]
    if {$lowest eq "" || $index < $lowest} {
      set lowest $index
    }
  }
  set below ""
  set below_index -1
  dict for {name data} $layers {
    lassign $data index type
    if {$type eq "routing" && $index < $lowest && $index > $below_index} {
      set below $name
      set below_index $index
    }
  }
  set result $stack
  if {$below ne ""} {
    lappend result $below
  }
  return $result
}

# the via whose keep-out a signal pin of MASTER placed at X Y ORIENT meets, or ""
proc sites::pin_meets_via {inputs master x y orient} {
  set data [dict get $inputs masters $master]
  set width [dict get $data width]
  set height [dict get $data height]
  foreach via [dict get $inputs vias] {
    lassign $via box stack
    lassign $box vx0 vy0 vx1 vy1
    if {$vx1 <= $x || $vx0 >= $x + $width || $vy1 <= $y || $vy0 >= $y + $height} continue
    set bars [sites::barring_layers [dict get $inputs layers] $stack]
    foreach shape [dict get $data signal] {
      lassign $shape layer rect
      if {$layer in $bars && [sites::overlap [sites::place_rect $rect $width $height $x $y $orient] $box]} {
        return $via
      }
    }
  }
  return ""
}

# sites of each row that no logic master in use can cover without a signal
# pin shape meeting a via keep-out; a list of "ROW SITE"
proc sites::expected_keepouts {records {except {}}} {
  set inputs [sites::model_inputs $records]
  set layers [dict get $inputs layers]
  set masters [dict filter [dict get $inputs masters] script {name data} {
    sites::logic_class [dict get $data class]
  }]

  # pin shapes of each master and orientation, relative to its origin
  set shapes {}
  dict for {master data} $masters {
    set width [dict get $data width]
    set height [dict get $data height]
    foreach orient {N FN FS S} {
      dict set shapes $master $orient [lmap shape [dict get $data signal] {
        lassign $shape layer rect
        list $layer [sites::place_rect $rect $width $height 0 0 $orient]
      }]
    }
  }

  set bars {}
  set result {}
  foreach row [dict get $inputs rows] {
    lassign $row y name site x orient count step site_width row_index offset
    set barred {}
    set touched {}
    foreach via [dict get $inputs vias] {
      lassign $via box stack
      lassign $box vx0 vy0 vx1 vy1
      if {![dict exists $bars $stack]} {
        dict set bars $stack [sites::barring_layers $layers $stack]
      }
      set barring [dict get $bars $stack]
      dict for {master data} $masters {
        if {!($vy0 < $y + [dict get $data height] && $y < $vy1)} {
          continue
        }
        set span [expr {int(ceil(double([dict get $data width]) / $step))}]
        foreach mo [sites::orients $orient [dict get $data symmetry]] {
          foreach shape [dict get $shapes $master $mo] {
            lassign $shape layer rect
            lassign $rect rx0 ry0 rx1 ry1
            if {$layer ni $barring || !($y + $ry0 < $vy1 && $vy0 < $y + $ry1)} {
              continue
            }
            # origins whose shape meets the box in x
            set low [expr {max(0, int(floor(double($vx0 - $x - $rx1) / $step)) + 1)}]
            set high [expr {min($count - $span, int(ceil(double($vx1 - $x - $rx0) / $step)) - 1)}]
            for {set s $low} {$s <= $high} {incr s} {
              dict set barred "$master $mo $s" 1
              for {set t $s} {$t < $s + $span} {incr t} {
                dict set touched $t 1
              }
            }
          }
        }
      }
    }
    foreach t [dict keys $touched] {
      if {[dict exists $except "$row_index [expr {$t + $offset}]"]} {
        continue
      }
      set fits 0
      dict for {master data} $masters {
        set span [expr {int(ceil(double([dict get $data width]) / $step))}]
        foreach mo [sites::orients $orient [dict get $data symmetry]] {
          for {set s [expr {max(0, $t - $span + 1)}]} {$s <= min($t, $count - $span)} {incr s} {
            if {![dict exists $barred "$master $mo $s"]} {
              set fits 1
              break
            }
          }
          if {$fits} break
        }
        if {$fits} break
      }
      if {!$fits} {
        lappend result "$row_index [expr {$t + $offset}]"
      }
    }
  }
  return [lsort -unique $result]
}

# masked sites of a sites output as "ROW SITE" items, by reason
proc sites::masked {records} {
  set result {}
  foreach mask [records::of $records mask] {
    lassign $mask row low high reason
    for {set site $low} {$site <= $high} {incr site} {
      dict lappend result $reason "$row $site"
    }
  }
  return $result
}

proc sites::masked_reason {masked reason} {
  if {[dict exists $masked $reason]} {
    return [dict get $masked $reason]
  }
  return {}
}

# the sites that a fixed instance covers in its row, as "ROW SITE" items;
# ROWS are the rows of sites::model_inputs
proc sites::covered {rows x y width} {
  set result {}
  foreach row $rows {
    lassign $row row_y name site row_x orient count step site_width index offset
    if {$row_y == $y && $x >= $row_x && $x < $row_x + $count * $step} {
      set first [expr {($x - $row_x) / $step}]
      set last [expr {int(ceil(double($x + $width - $row_x) / $step)) - 1}]
      for {set s $first} {$s <= $last} {incr s} {
        lappend result "$index [expr {$s + $offset}]"
      }
    }
  }
  return $result
}
