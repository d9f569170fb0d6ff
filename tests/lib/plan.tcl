namespace eval plan {}

proc plan::read {path} {
  set records [records::read $path "sdp-plan 1"]
  foreach {type count} {array 10 cell 5 displace 5 left 4 candidate 4 band 5 slice 4 datapath 8} {
    records::expect_fields $records $type $count
  }
  return $records
}

# lines of left.tsv as {cell datapath reason figure}, each with four fields,
# a known reason and a numeric figure, and no cell twice
proc plan::left {path} {
  set lines [split [string trimright [check::read_text [check::need_file $path left.tsv]] \n] \n]
  check::equal [lindex $lines 0] "cell\tdatapath\treason\tfigure" "header of left.tsv"
  set reasons {not_critical irregular narrow no_fit shared_cell wire_longer not_tried trial_worsened dropped_final dropped_confirm}
  set seen {}
  set result {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {![check::equal [llength $fields] 4 "fields of left.tsv line '$line'"]} continue
    lassign $fields cell path reason figure
    check::that {$reason in $reasons} "reason '$reason' of [ex::plain $cell]"
    check::that {[check::is_number $figure]} "figure '$figure' of [ex::plain $cell] is not a number"
    check::that {![dict exists $seen $cell]} "[ex::plain $cell] appears twice in left.tsv"
    dict set seen $cell 1
    lappend result $fields
  }
  return $result
}

# dict of array id to its fields and cells, each cell {inst x y orient}
proc plan::arrays {records} {
  set arrays {}
  foreach array [records::of $records array] {
    lassign $array id path band x0 y0 x1 y1 axis pitch mirror
    dict set arrays $id [dict create datapath $path band $band box [list $x0 $y0 $x1 $y1] \
        axis $axis pitch $pitch mirror $mirror cells {}]
  }
  foreach cell [records::of $records cell] {
    lassign $cell array inst x y orient
    if {![dict exists $arrays $array]} {
      check::fail "cell record of an unknown array $array"
      continue
    }
    dict with arrays $array {
      lappend cells [list $inst $x $y $orient]
    }
  }
  return $arrays
}

proc plan::fraction {text} {
  if {![regexp {^(\d+)/(\d+)$} $text -> top bottom] || $bottom == 0} {
    return ""
  }
  return [expr {double($top) / $bottom}]
}

namespace eval legal {}

# rows of the loaded design as {y x0 x1 orient site_width height}
proc legal::rows {} {
  set rows {}
  foreach row [[db::block] getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend rows [list $y $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
        [dict get {R0 N MX FS} [$row getOrient]] [$row getSpacing] [$site getHeight]]
  }
  return $rows
}

# boxes that no placed cell may overlap: fixed cells, macros with halos, hard blockages
proc legal::obstacles {skip} {
  set boxes {}
  foreach inst [[db::block] getInsts] {
    if {[dict exists $skip [$inst getName]]} continue
    set master [$inst getMaster]
    set block_class [expr {[$master getType] eq "BLOCK"}]
    if {!$block_class && ![$inst isFixed]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL" && $halo ne ""} {
      set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend boxes [list [$inst getName] $outline]
  }
  foreach blockage [[db::block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $boxes
}

# CELLS are {inst x y orient}; each must be legal and free of the others
proc legal::check {cells label} {
  set rows [legal::rows]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set skip {}
  foreach cell $cells {
    dict set skip [lindex $cell 0] 1
  }
  set obstacles [legal::obstacles $skip]
  set placed {}
  set failures 0
  foreach cell $cells {
    lassign $cell name x y orient
    set inst [db::inst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set row ""
    foreach candidate $rows {
      lassign $candidate row_y row_x0 row_x1
      if {$row_y == $y && $x >= $row_x0 && $x + $width <= $row_x1} {
        set row $candidate
        break
      }
    }
    set problems {}
    if {$row eq ""} {
      lappend problems "on no row"
    } else {
      lassign $row row_y row_x0 row_x1 row_orient step
      if {($x - $row_x0) % $step != 0} {
        lappend problems "not a whole number of sites from the row origin"
      }
      set legal [expr {$row_orient eq "N" ? {N} : {FS}}]
      if {[$master getSymmetryY]} {
        lappend legal [expr {$row_orient eq "N" ? "FN" : "S"}]
      }
      if {$orient ni $legal} {
        lappend problems "orientation $orient in a $row_orient row (legal: $legal)"
      }
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "off the manufacturing grid $grid"
    }
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach obstacle $obstacles {
      lassign $obstacle what outline
      if {[sites::overlap $box $outline]} {
        lappend problems "overlaps [ex::plain $what]"
        break
      }
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[sites::overlap $box $other_box]} {
        lappend problems "overlaps [ex::plain $other_name]"
        break
      }
    }
    lappend placed [list $name $box]
    if {[llength $problems] > 0} {
      incr failures
      if {$failures <= 10} {
        check::fail "$label: [ex::plain $name] at $x $y $orient: [join $problems {, }]"
      }
    }
  }
  if {$failures > 10} {
    check::fail "$label: [expr {$failures - 10}] more illegal cells"
  }
  return [expr {$failures == 0}]
}

# no signal pin of a placed cell meets a via keep-out by the geometric rule
proc legal::check_keepouts {cells snapshot_records label} {
  set inputs [sites::model_inputs $snapshot_records]
  set failures 0
  foreach cell $cells {
    lassign $cell name x y orient
    set master [[[db::inst $name] getMaster] getName]
    if {![dict exists $inputs masters $master]} {
      check::fail "$label: master $master of [ex::plain $name] is not in the snapshot"
      continue
    }
    set via [sites::pin_meets_via $inputs $master $x $y $orient]
    if {$via ne ""} {
      incr failures
      if {$failures <= 10} {
        check::fail "$label: a pin of [ex::plain $name] meets the via keep-out [lindex $via 0]"
      }
    }
  }
  return [expr {$failures == 0}]
}

# the commands of a change list, read the way a replay reads them
proc plan::changes {path} {
  set text [check::read_text [check::need_file $path "change list"]]
  set child [interp create -safe]
  interp eval $child {namespace eval sdp {}}
  set ::plan::collected {}
  foreach command {replay_header replay_region replay_group replay_place} {
    interp alias $child sdp::$command {} plan::collect $command
  }
  if {[catch {interp eval $child $text} message]} {
    interp delete $child
    check::stop "change list $path does not evaluate: $message"
  }
  interp delete $child
  return $::plan::collected
}

proc plan::collect {command args} {
  lappend ::plan::collected [concat $command $args]
}

namespace eval region {}

# padding_fraction of a configuration file, or its default
proc region::fraction {config} {
  set fraction 0.20
  foreach line [split [check::read_text $config] \n] {
    if {[lindex $line 0] eq "param" && [lindex $line 1] eq "padding_fraction"} {
      set fraction [lindex $line 2]
    }
  }
  return $fraction
}

# sorted boxes of every sdp region, from the database, sdp.def or changes.tcl
proc region::db_boxes {} {
  set regions {}
  foreach region [[db::block] getRegions] {
    if {[string match sdp_* [$region getName]]} {
      dict set regions [$region getName] [lsort [lmap box [$region getBoundaries] {db::box $box}]]
    }
  }
  return $regions
}

proc region::def_boxes {def} {
  set regions {}
  if {![regexp {\nREGIONS (\d+) ;\n(.*?)END REGIONS} $def -> count body]} {
    check::fail "sdp.def has no REGIONS section"
    return {}
  }
  foreach entry [regexp -all -inline -- {-\s[^;]*;} $body] {
    set name [lindex $entry 1]
    set points [regexp -all -inline -- {-?\d+} [lindex [split [string range $entry [string first ( $entry] end] +] 0]]
    if {[llength $points] == 0 || [llength $points] % 4} {
      check::fail "REGIONS entry of sdp.def without whole boxes: $entry"
    }
    dict set regions $name [lsort [lmap {x0 y0 x1 y1} $points {list $x0 $y0 $x1 $y1}]]
  }
  check::equal [dict size $regions] $count "REGIONS count of sdp.def"
  return $regions
}

proc region::change_boxes {changes} {
  set regions {}
  foreach change $changes {
    if {[lindex $change 0] eq "replay_region"} {
      dict lappend regions [lindex $change 1] [lrange $change 2 5]
    }
  }
  dict for {name boxes} $regions {
    dict set regions $name [lsort $boxes]
  }
  return $regions
}

# the boxes of region NAME against its array's CELLS ({inst x y orient}):
# every cell inside a box, and each box one row that a run of cells and
# their padding (FRACTION of the width, rounded up, at least one site) covers
# from its first cell on, no wider than that run; boxes that touch in a row
# would be one run
proc region::check_rule {name boxes cells fraction} {
  set height [[[lindex [[db::block] getRows] 0] getSite] getHeight]
  set spans {}
  foreach cell $cells {
    lassign $cell inst x y
    set spacing ""
    foreach row [[db::block] getRows] {
      lassign [$row getOrigin] row_x row_y
      if {$row_y == $y && $x >= $row_x && $x < $row_x + [$row getSiteCount] * [$row getSpacing]} {
        set spacing [$row getSpacing]
      }
    }
    if {![check::that {$spacing ne ""} "[ex::plain $inst] of $name is on no row"]} continue
    set sites [expr {([[[db::inst $inst] getMaster] getWidth] + $spacing - 1) / $spacing}]
    set pad [expr {max(1, int(ceil($fraction * $sites - 1e-9)))}]
    lappend spans [list $x $y [expr {$x + $sites * $spacing}] [expr {$x + ($sites + $pad) * $spacing}] $inst]
  }

  set outside 0
  foreach span $spans {
    lassign $span x y right - inst
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $right <= $x1 && $y >= $y0 && $y + $height <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside && [incr outside] <= 5} {
      check::fail "[ex::plain $inst] at $x $y lies in no box of region $name"
    }
  }
  check::equal $outside 0 "cells of $name outside its region"

  set rows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict lappend rows $y0 [list $x0 $x1]
    if {![check::equal [expr {$y1 - $y0}] $height "height of box {$box} of $name"]} continue
    set run [lsort -integer -index 0 [lmap span $spans {
      expr {[lindex $span 1] == $y0 && [lindex $span 0] >= $x0 && [lindex $span 0] < $x1 ? $span : [continue]}
    }]]
    if {![check::that {[llength $run] > 0} "box {$box} of $name holds no array cell"]} continue
    check::equal [lindex $run 0 0] $x0 "left edge of box {$box} of $name against its first cell"
    set cursor $x0
    foreach span $run {
      lassign $span x - - end inst
      check::that {$x <= $cursor} "box {$box} of $name holds sites from $cursor to $x outside its run"
      set cursor [expr {max($cursor, $end)}]
    }
    check::that {$x1 <= $cursor} "box {$box} of $name is wider than its run, which ends at $cursor"
  }
  dict for {y list} $rows {
    set previous ""
    foreach pair [lsort -integer -index 0 $list] {
      if {$previous ne ""} {
        check::that {[lindex $pair 0] > [lindex $previous 1]} \
            "boxes {$previous} and {$pair} of $name at y $y touch or overlap, so one run is split"
      }
      set previous $pair
    }
  }
}

# no placed cell outside the group lies on a box of its region
proc region::check_clear {group} {
  set boxes [lmap box [[$group getRegion] getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set count 0
  foreach inst [[db::block] getInsts] {
    if {[$inst getGroup] eq $group || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set bbox [$inst getBBox]
    set outline [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach box $boxes {
      if {[sites::overlap $outline $box]} {
        if {[incr count] <= 5} {
          check::fail "[ex::plain [$inst getName]] is not in [$group getName] and lies on box {$box} of its region"
        }
        break
      }
    }
  }
  return [expr {$count == 0}]
}

# INST lies wholly inside one of BOXES, or meets any of them
proc region::inside {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc region::overlaps {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# INST overlaps no other cell of GROUP
proc region::check_apart {inst group label} {
  set bbox [$inst getBBox]
  foreach other [$group getInsts] {
    set box [$other getBBox]
    check::that {$other eq $inst || [$box xMin] >= [$bbox xMax] || [$box xMax] <= [$bbox xMin]
        || [$box yMin] >= [$bbox yMax] || [$box yMax] <= [$bbox yMin]} \
        "$label overlaps [ex::plain [$other getName]] of [$group getName]"
  }
}

# free runs of sites inside BOXES as {row x0 x1}; only grouped, fixed and
# locked cells and hard blockages take sites, since detailed placement moves
# every other cell out of a region
proc region::free_runs {boxes} {
  set block [db::block]
  set taken {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} continue
    if {[$inst getGroup] eq "NULL" && $status in {PLACED SUGGESTED}} continue
    if {[region::overlaps $inst $boxes]} {
      set bbox [$inst getBBox]
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set bbox [$blockage getBBox]
      lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }

  set runs {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin y
    set spacing [$row getSpacing]
    set top [expr {$y + [[$row getSite] getHeight]}]
    set row_taken [lmap box $taken {
      expr {[lindex $box 1] < $top && [lindex $box 3] > $y ? $box : [continue]}
    }]
    set open {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $top > $y1} continue
      set first [expr {max(0, ($x0 - $origin + $spacing - 1) / $spacing)}]
      set end [expr {min([$row getSiteCount], ($x1 - $origin) / $spacing)}]
      for {set site $first} {$site < $end} {incr site} {
        set left [expr {$origin + $site * $spacing}]
        set right [expr {$left + $spacing}]
        set used 0
        foreach cell $row_taken {
          if {$left < [lindex $cell 2] && $right > [lindex $cell 0]} {
            set used 1
            break
          }
        }
        if {!$used} {
          dict set open $site 1
        }
      }
    }
    set start ""
    foreach site [lsort -integer [dict keys $open]] {
      if {$start eq "" || $site != $last + 1} {
        if {$start ne ""} {
          lappend runs [list $row [expr {$origin + $start * $spacing}] [expr {$origin + ($last + 1) * $spacing}]]
        }
        set start $site
      }
      set last $site
    }
    if {$start ne ""} {
      lappend runs [list $row [expr {$origin + $start * $spacing}] [expr {$origin + ($last + 1) * $spacing}]]
    }
  }
  return $runs
}
