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
