#!/usr/bin/env tclsh
# stand-in engine: the real plan with two hand-made trials that meet in some cells

proc fail {message} {
  puts stderr "sdp-engine: SDP-007: conflict stand-in: $message"
  exit 2
}

proc read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

# real engine first; its status and messages pass through. A session is
# served from the whole plan, so its trials keep the places that the plan gave
if {![info exists ::env(SDP_REAL_ENGINE)]} {
  fail "SDP_REAL_ENGINE is not set"
}
lassign $argv command snapshot option output
set session [expr {$command eq "session"}]
if {$session} {
  source [file join [file dirname [info script]] plan_session.tcl]
  set output [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] conflict_plan.[pid]]
  set real [list $::env(SDP_REAL_ENGINE) plan $snapshot -o $output]
} else {
  set real [concat $::env(SDP_REAL_ENGINE) $argv]
}
if {[catch {exec {*}$real >@ stdout 2>@ stderr} message options]} {
  if {$session} {
    plan_session::fail "the real engine's plan failed"
  }
  set code [dict get $options -errorcode]
  exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
}
if {$command ni {plan session}} {
  exit 0
}
if {!$session && ($option ne "-o" || $output eq "")} {
  fail "plan must be written with -o"
}
set order [expr {[info exists ::env(SDP_CONFLICT_ORDER)] ? $::env(SDP_CONFLICT_ORDER) : "array_first"}]
if {$order ni {array_first displace_first}} {
  fail "unknown SDP_CONFLICT_ORDER $order"
}

# snapshot: instances, masters, slow scene
set masters {}
set insts {}
set scene ""
foreach line [read_lines $snapshot] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    master {
      lassign $fields - name class width height
      dict set masters $name [list $class $width $height]
    }
    inst {
      lassign $fields - name master x y orient status
      dict set insts $name [list $master $x $y $status]
    }
    scene {
      if {$scene eq "" && [lindex $fields 4] eq "slow"} {
        set scene [lindex $fields 1]
      }
    }
  }
}

# engine plan: site model and datapaths
set plan [read_lines $output]
set rows {}
set bands {}
set masks {}
set paths {}
set slices {}
foreach line $plan {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    model {
      lassign $fields - row_height site_width
    }
    srow {
      lassign $fields - index name y orient x0 x1

      # a row cut by a macro is one index, its sites counted from the leftmost part
      if {[dict exists $rows $index]} {
        lassign [dict get $rows $index] - - other_x0 other_x1
        set x0 [expr {min($x0, $other_x0)}]
        set x1 [expr {max($x1, $other_x1)}]
      }
      dict set rows $index [list $y $orient $x0 $x1]
    }
    band {
      lappend bands [lrange $fields 1 end]
    }
    mask {
      lassign $fields - row low high
      dict lappend masks $row [list $low [expr {$high + 1}]]
    }
    datapath {
      lassign $fields - id structure lane
      dict set paths $id [list $structure $lane]
    }
    slice {
      lassign $fields - id bit inst
      dict lappend slices $id $inst
    }
  }
}
if {![info exists row_height] || [dict size $rows] == 0} {
  fail "the engine's plan has no site model"
}
set row_count [dict size $rows]

# movable single-row core cells of a datapath, in slice order
set size 8
proc usable {id} {
  global slices insts masters row_height size
  set cells {}
  foreach inst [dict get $slices $id] {
    if {![dict exists $insts $inst] || $inst in $cells} continue
    lassign [dict get $insts $inst] master x y status
    lassign [dict get $masters $master] class width height
    if {$class eq "CORE" && $height == $row_height && $status eq "placed"} {
      lappend cells $inst
    }
  }
  return [lrange $cells 0 [expr {$size - 1}]]
}
set first ""
set second ""
foreach id [lsort -integer [dict keys $slices]] {
  if {[llength [usable $id]] < $size} continue
  if {$first eq ""} {
    set first $id
  } elseif {$second eq "" || ([lindex [dict get $paths $second] 0] eq [lindex [dict get $paths $first] 0]
                              && [lindex [dict get $paths $id] 0] ne [lindex [dict get $paths $first] 0])} {
    set second $id
  }
}
if {$second eq ""} {
  fail "fewer than two datapaths with $size movable cells"
}
set cells_a [usable $first]
set cells_b [usable $second]
set target [lindex $cells_a 0]

proc width_sites {inst} {
  global insts masters site_width
  return [expr {[lindex [dict get $masters [lindex [dict get $insts $inst] 0]] 1] / $site_width}]
}

proc gp_box {inst} {
  global insts masters
  lassign [dict get $insts $inst] master x y
  lassign [dict get $masters $master] class width height
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# sites taken: masks, then arrays and displaced cells as they are planned
set taken $masks
proc free {row low high} {
  global taken rows bands site_width
  if {![dict exists $rows $row]} {
    return 0
  }
  lassign [dict get $rows $row] y orient x0 x1
  set left [expr {$x0 + $low * $site_width}]
  set right [expr {$x0 + $high * $site_width}]
  set inside 0
  foreach band $bands {
    lassign $band id band_x0 band_x1 row_low row_high
    if {$row >= $row_low && $row <= $row_high && $left >= $band_x0 && $right <= $band_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $row]} {
    foreach span [dict get $taken $row] {
      if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
        return 0
      }
    }
  }
  return 1
}

proc take {row low high} {
  global taken
  dict lappend taken $row [list $low $high]
}

# an array is a column of cells, one per row, left-aligned, each with its padding
proc span {cells} {
  set widest 0
  foreach inst $cells {
    set width [width_sites $inst]
    set padding [expr {max(1, int(ceil(0.2 * $width)))}]
    set widest [expr {max($widest, $width + $padding)}]
  }
  return $widest
}

proc array_fits {cells row site} {
  set span [span $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {![free [expr {$row + $i}] $site [expr {$site + $span}]]} {
      return 0
    }
  }
  return 1
}

proc array_box {cells row site} {
  global rows site_width row_height
  lassign [dict get $rows $row] y orient x0
  set left [expr {$x0 + $site * $site_width}]
  set top [expr {[lindex [dict get $rows [expr {$row + [llength $cells] - 1}]] 0] + $row_height}]
  return [list $left $y [expr {$left + [span $cells] * $site_width}] $top]
}

proc array_band {box} {
  global bands rows
  lassign $box x0 y0 x1 y1
  foreach band $bands {
    lassign $band id band_x0 band_x1 row_low row_high
    if {$x0 >= $band_x0 && $x1 <= $band_x1 && $y0 >= [lindex [dict get $rows $row_low] 0]
        && $y1 <= [lindex [dict get $rows $row_high] 0] + $::row_height} {
      return $id
    }
  }
  fail "array box $box lies in no band"
}

proc nearest_row {y} {
  global rows
  set best 0
  dict for {index row} $rows {
    if {abs([lindex $row 0] - $y) < abs([lindex [dict get $rows $best] 0] - $y)} {
      set best $index
    }
  }
  return $best
}

proc site_of {row x} {
  global rows site_width
  return [expr {($x - [lindex [dict get $rows $row] 2]) / $site_width}]
}

# positions by distance from ROW SITE, within a window
proc positions {row site rows_around sites_around} {
  set result {}
  for {set r [expr {$row - $rows_around}]} {$r <= $row + $rows_around} {incr r} {
    for {set s [expr {$site - $sites_around}]} {$s <= $site + $sites_around} {incr s} {
      if {$s >= 0} {
        lappend result [list [expr {abs($r - $row) * 10 + abs($s - $site)}] $r $s]
      }
    }
  }
  return [lsort -integer -index 0 $result]
}

# the nearest origin in a window whose box ACCEPT takes, with its sites taken
proc place_array {cells row site rows_around sites_around accept} {
  global size row_count
  set origin ""
  foreach candidate [positions $row $site $rows_around $sites_around] {
    lassign $candidate - row site
    if {$row < 0 || $row + $size > $row_count} continue
    if {[array_fits $cells $row $site] && [apply $accept [array_box $cells $row $site]]} {
      set origin [list $row $site]
      break
    }
  }
  if {$origin eq ""} {
    return ""
  }
  set span [span $cells]
  for {set i 0} {$i < $size} {incr i} {
    take [expr {$row + $i}] $site [expr {$site + $span}]
  }
  return $origin
}

# array B over the global placement of X
lassign [gp_box $target] tx0 ty0
set target_row [nearest_row $ty0]
set target_site [site_of $target_row $tx0]
set origin_b [place_array $cells_b [expr {$target_row - $size / 2}] $target_site [expr {$size / 2 + 1}] 40 \
    [list box "overlap \$box [list [gp_box $target]]"]]
if {$origin_b eq ""} {
  fail "no place for array B over $target"
}
set box_b [array_box $cells_b {*}$origin_b]

# array A on the far side of the core
set far_row [expr {$row_count - 1 - $target_row - $size / 2}]
set far_row [expr {max(0, min($row_count - $size, $far_row))}]
lassign [dict get $rows $far_row] - - x0 x1
set far_site [expr {max(0, ($x1 - $x0) / $site_width - 1 - $target_site)}]
set origin_a [place_array $cells_a $far_row $far_site 30 120 [list box "expr {!\[overlap \$box [list $box_b]\]}"]]
if {$origin_a eq ""} {
  fail "no place for array A"
}
set box_a [array_box $cells_a {*}$origin_a]

proc array_cells {cells origin} {
  global rows site_width
  lassign $origin row site
  set result {}
  foreach inst $cells {
    lassign [dict get $rows $row] y orient x0
    lappend result [list $inst [expr {$x0 + $site * $site_width}] $y $orient]
    incr row
  }
  return $result
}

# cells under each array, then one free site each, nearest row first
proc under {box cells} {
  global insts masters
  set result {}
  dict for {inst record} $insts {
    lassign $record master x y status
    if {$status ne "placed" || $inst in $cells} continue
    if {[lindex [dict get $masters $master] 0] ne "CORE"} continue
    if {[overlap [gp_box $inst] $box]} {
      lappend result $inst
    }
  }
  return [lsort $result]
}
set under_a [under $box_a $cells_a]
set under_b [under $box_b $cells_b]
if {$target ni $under_b} {
  fail "array B does not cover $target"
}

proc nearest_in_row {row start width} {
  for {set step 0} {$step < 2000} {incr step} {
    foreach site [lsort -unique -integer [list [expr {$start - $step}] [expr {$start + $step}]]] {
      if {$site >= 0 && [free $row $site [expr {$site + $width}]]} {
        return [list $step $site]
      }
    }
  }
  return ""
}

set sites {}
proc place_displaced {inst} {
  global sites rows row_count site_width
  if {[dict exists $sites $inst]} return
  lassign [gp_box $inst] x0 y0
  set home [nearest_row $y0]
  set width [width_sites $inst]
  for {set distance 0} {$distance < $row_count} {incr distance} {
    set best ""
    foreach row [lsort -unique -integer [list [expr {$home - $distance}] [expr {$home + $distance}]]] {
      if {![dict exists $rows $row]} continue
      set found [nearest_in_row $row [site_of $row $x0] $width]
      if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
        set best [concat $found $row]
      }
    }
    if {$best ne ""} {
      lassign $best step site row
      take $row $site [expr {$site + $width}]
      lassign [dict get $rows $row] y orient x0
      dict set sites $inst [list [expr {$x0 + $site * $site_width}] $y $orient]
      return
    }
  }
  fail "no free site for displaced $inst"
}
foreach inst [concat $under_a $under_b] {
  place_displaced $inst
}

# trials in the chosen order
set arrays [list [list $first $box_a [array_cells $cells_a $origin_a] $under_a] \
                 [list $second $box_b [array_cells $cells_b $origin_b] $under_b]]
if {$order eq "displace_first"} {
  set arrays [lreverse $arrays]
}
set records {}
set number 0
foreach array $arrays {
  incr number
  lassign $array path box cells displaced
  lappend records "candidate $path -10.000 0.5 $scene"
}
set number 0
foreach array $arrays {
  incr number
  lassign $array path box cells displaced
  lappend records "array a$number $path [array_band $box] [join $box { }] rows 1/1 none"
}
set number 0
foreach array $arrays {
  incr number
  lassign $array path box cells displaced
  lappend records "part a$number 0 [array_band $box] [join $box { }] 0 [expr {[llength $cells] - 1}]"
  foreach cell $cells {
    lappend records "cell a$number [join $cell { }]"
  }
}
set number 0
foreach array $arrays {
  incr number
  lappend records "trial $number 1.000 a$number"
}
set number 0
foreach array $arrays {
  incr number
  foreach inst [lindex $array 3] {
    lappend records "displace $number $inst [join [dict get $sites $inst] { }]"
  }
}

# engine records kept, except its trials and the left records of array cells
set arrayed [concat $cells_a $cells_b]
set head {}
set left {}
foreach line $plan {
  set type [lindex [split $line " "] 0]
  if {$type in {candidate array part cell trial displace wire end}} continue
  if {$type eq "left"} {
    if {[lindex [split $line " "] 1] ni $arrayed} {
      lappend left $line
    }
    continue
  }
  lappend head $line
}
set lines [concat $head $records $left [list end]]
if {$session} {
  file delete $output
  plan_session::serve $lines
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
exit 0
