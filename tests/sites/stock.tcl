set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check db cases snapshot sites} {
  source [file join $tests lib $library.tcl]
}

# a stock floorplan: rows, taps and power grid as the flow builds them
set kit [check::env SDP_KIT]
check::begin sites_stock_$kit
set dir [check::workdir sites_stock_$kit]
set odb [check::need_file [check::env SDP_FLOORPLAN] "stock floorplan"]
read_db $odb
set block [db::block]
set tech [[ord::get_db] getTech]

# the cells are placed here because the floorplan leaves them unplaced
switch $kit {
  asap7 { place_pins -hor_layers M4 -ver_layers M5 }
  ihp { place_pins -hor_layers Metal3 -ver_layers Metal2 }
}
global_placement -density 0.5

set sdc [file join $tests cases sdc tiny_$kit.sdc]
set config [cases::write_config [file join $dir sdp.cfg] $kit [list func $sdc]]
db::load_frontend
lassign [db::try [list sdp::extract -config $config -out [file join $dir out]]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::extract failed: $message"
}
set snapshot [check::need_file [file join $dir out snapshot.txt] snapshot]
set snapshot_records [records::read $snapshot "sdp-snapshot 1"]
set sites [engine::records sites $snapshot [file join $dir sites.txt] "sdp-sites 1"]

# model from the database
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y [$row getName] [[$row getSite] getName] $x \
      [dict get {R0 N MX FS} [$row getOrient]] [$row getSiteCount] [$row getSpacing]]
}
set rows [lsort -integer -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
check::equal [records::of $sites model] [list [list [$site getHeight] [$site getWidth] $grid]] "model record"
switch $kit {
  asap7 { check::equal [list [$site getHeight] [$site getWidth]] {270 54} "test case: ASAP7 site" }
  ihp { check::equal [list [$site getHeight] [$site getWidth]] {3780 480} "test case: IHP site" }
}

set srows [records::of $sites srow]
check::equal [llength $srows] [llength $rows] "srow count"
set index 0
foreach row $rows srow $srows {
  lassign $row y name site_name x orient count step
  check::equal $srow [list $index $name $y $orient $x [expr {$x + $count * $step}]] "srow $index"
  incr index
}
set flips [lsort -unique [lmap row $rows {lindex $row 4}]]
check::equal $flips {FS N} "test case: row orientations"

# no macro and no hard blockage, so one band over every row
set bands [records::of $sites band]
set first [lindex $rows 0]
set extent [list [lindex $first 3] [expr {[lindex $first 3] + [lindex $first 5] * [lindex $first 6]}]]
if {[check::equal [llength $bands] 1 "band count"]} {
  check::equal [lrange [lindex $bands 0] 1 end] [list {*}$extent 0 [expr {[llength $rows] - 1}]] "the band spans every row"
}
if {$kit eq "asap7"} {
  check::that {[llength $rows] >= 64} "test case: [llength $rows] rows, fewer than 64"
}

# taps and endcaps are masked where they stand
set want {}
set model_rows [dict get [sites::model_inputs $snapshot_records] rows]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  set reason ""
  if {$class eq "CORE_WELLTAP"} {
    set reason tap
  } elseif {[string match ENDCAP* $class]} {
    set reason endcap
  } elseif {[$inst isFixed] && [string match CORE* $class] && ![sites::physical_only $class]} {
    set reason fixed
  }
  if {$reason ne ""} {
    lassign [$inst getLocation] x y
    dict lappend want $reason {*}[sites::covered $model_rows $x $y [$master getWidth]]
  }
}
set masked [sites::masked $sites]
foreach reason {tap endcap fixed} {
  check::same_set [sites::masked_reason $masked $reason] [sites::masked_reason $want $reason] "$reason masks"
}
switch $kit {
  asap7 { check::that {[llength [sites::masked_reason $want tap]] > 0} "test case: no taps in the ASAP7 floorplan" }
  ihp { check::equal [llength [sites::masked_reason $masked tap]] 0 "tap masks in the IHP floorplan" }
}

# every power via that meets a row is inside a via record of the snapshot
set boxes [lmap via [records::of $snapshot_records via] {lrange $via 0 3}]
set row_boxes [lmap row $rows {
  lassign $row y name site_name x orient count step
  list $x $y [expr {$x + $count * $step}] [expr {$y + [$site getHeight]}]
}]
set missing 0
set seen 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      set meets 0
      foreach row_box $row_boxes {
        if {[sites::overlap $box $row_box]} {
          set meets 1
          break
        }
      }
      if {!$meets} continue
      incr seen
      set inside 0
      foreach record $boxes {
        lassign $record x0 y0 x1 y1
        if {$x0 <= [lindex $box 0] && $y0 <= [lindex $box 1] && [lindex $box 2] <= $x1 && [lindex $box 3] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr missing
        if {$missing <= 5} {
          check::fail "power via at $box on [$net getName] is in no via record"
        }
      }
    }
  }
}
check::that {$seen > 0} "test case: no power via meets a row"
check::equal $missing 0 "power vias missing from the snapshot"
check::note "$seen power vias meet rows, [llength $boxes] via records"

# keep-out masks by the geometric rule on the snapshot's own vias and pins
set others {}
foreach reason {tap endcap fixed blockage} {
  foreach item [sites::masked_reason $masked $reason] {
    dict set others $item 1
  }
}
set want_keepout [sites::expected_keepouts $snapshot_records $others]
check::same_set [sites::masked_reason $masked keepout] $want_keepout "via keep-out masks"
check::note "[llength $want_keepout] keep-out sites expected"
check::finish
