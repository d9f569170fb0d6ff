set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check db cases extract sites plan} {
  source [file join $tests lib $library.tcl]
}

# arrays beside fakeram7_256x32 read pins: one lane, or two lanes whose
# SRAMs face each other with the left one turned by 180 degrees
set case [check::env SDP_CASE]
check::begin place_$case
set dir [check::workdir place_$case]
cases::load $case

# every SRAM datapath becomes a candidate, so that its array is planned
set config [cases::config $case $dir {candidate_fraction 0.5 array_method grid}]
db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set records [plan::read [file join $out plan.txt]]
set snapshot_records [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set words [ex::words $records]
set paths [ex::datapaths $records]
set arrays [plan::arrays $records]
set row_height [[[lindex [[db::block] getRows] 0] getSite] getHeight]

# pin centres of each SRAM, by pin name
proc pin_centre {macro pin} {
  set iterm [[db::inst $macro] findITerm $pin]
  if {$iterm eq "NULL"} {
    check::stop "test case: no pin $pin on [ex::plain $macro]"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macros {}
foreach inst [[db::block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend macros [$inst getName]
  }
}
# logic level of each cell from the read pins of MACRO, by the test's own search
proc read_levels {macro} {
  set fanout [ex::graph]
  set levels {}
  set frontier [list $macro]
  for {set level 1} {$level <= 12 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      if {![dict exists $fanout $cell]} continue
      foreach sink [dict get $fanout $cell] {
        if {[dict exists $levels $sink] || [string match port:* $sink] || $sink eq $macro} continue
        dict set levels $sink $level
        if {![ex::is_flop [db::inst $sink]]} {
          lappend next $sink
        }
      }
    }
    set frontier $next
  }
  return $levels
}

# one anchored datapath: pin order, axis, pitch, alignment, stage order, band
proc check_anchored {macro path array pins label} {
  global paths records row_height
  check::equal $pins [lmap index [lsort -integer [lmap pin $pins {regsub {.*\[(\d+)\]} $pin {\1}}]] \
      {string cat [regsub {\[\d+\]$} [lindex $pins 0] ""] \[ $index \]}] "$label: anchor word in pin order"
  check::equal [dict get $array axis] rows "$label: bits run up the rows beside a side edge"
  check::equal [plan::fraction [dict get $array pitch]] 2.0 "$label: two rows per bit for a 0.528 um pin pitch"

  # every cell within one row of its own pin
  set bits [ex::slice_bits $paths $path]
  set reads [string match rd_out* [lindex $pins 0]]
  set levels [expr {$reads ? [read_levels $macro] : {}}]
  lassign [pin_centre $macro [lindex $pins 0]] pin_x
  set ram_box [[db::inst $macro] getBBox]
  set outward [expr {$pin_x <= ([$ram_box xMin] + [$ram_box xMax]) / 2 ? -1 : 1}]
  set far 0
  set by_slice {}
  foreach cell [dict get $array cells] {
    lassign $cell inst x y orient
    if {![dict exists $bits $inst]} continue
    set bit [dict get $bits $inst]
    set height [[[db::inst $inst] getMaster] getHeight]
    lassign [pin_centre $macro [lindex $pins $bit]] px py
    set dy [expr {abs($y + $height / 2.0 - $py)}]
    if {$dy > $row_height} {
      incr far
      if {$far <= 5} {
        check::fail "$label: [ex::plain $inst] of bit $bit is [expr {$dy / 1000.0}] um from its pin"
      }
    }
    if {[dict exists $levels $inst]} {
      dict lappend by_slice $bit [list [expr {$outward * ($x - $px)}] [dict get $levels $inst] $inst]
    }
  }
  check::equal $far 0 "$label: cells more than one row from their pins"

  # cells read from the SRAM lie in order of logic level away from it
  if {$reads} {
    check::that {[dict size $by_slice] > 0} "$label: no array cell is reached from the read pins"
  }
  dict for {bit cells} $by_slice {
    set previous 0
    foreach cell [lsort -real -index 0 $cells] {
      lassign $cell distance level inst
      if {$level < $previous} {
        check::fail "$label: in bit $bit, [ex::plain $inst] of level $level lies beyond a cell of level $previous from the SRAM"
        break
      }
      set previous $level
    }
  }

  # the array stays in one band and its cells in the array
  set band [lmap item [records::of $records band] {expr {[lindex $item 0] eq [dict get $array band] ? $item : [continue]}}]
  lassign [dict get $array box] ax0 ay0 ax1 ay1
  if {[check::equal [llength $band] 1 "$label: band of the array"]} {
    lassign [lindex $band 0] id bx0 bx1 row_low row_high
    set row_ys [lsort -integer -unique [lmap row [[db::block] getRows] {lindex [$row getOrigin] 1}]]
    set low_y [lindex $row_ys $row_low]
    set high_y [expr {[lindex $row_ys $row_high] + $row_height}]
    check::that {$bx0 <= $ax0 && $ax1 <= $bx1 && $low_y <= $ay0 && $ay1 <= $high_y} \
        "$label: array box [dict get $array box] leaves band $bx0 $bx1 rows $row_low..$row_high"
  }
  foreach cell [dict get $array cells] {
    lassign $cell inst x y orient
    set master [[db::inst $inst] getMaster]
    check::that {$ax0 <= $x && $x + [$master getWidth] <= $ax1 && $ay0 <= $y && $y + [$master getHeight] <= $ay1} \
        "$label: [ex::plain $inst] lies outside its array box"
  }
}

set structures {}
set mirrors {}
foreach macro $macros {
  set read_path ""
  dict for {path data} $paths {
    if {[dict get $data anchor] ne $macro} continue

    # the anchor word is this SRAM's pin word in the datapath
    set pins {}
    foreach word [dict get $data members] {
      set bits [dict get $words $word bits]
      if {[dict get $words $word kind] eq "macro" && [lindex $bits 0 0] eq $macro} {
        set pins [lmap bit $bits {lindex $bit 1}]
      }
    }
    set label "datapath $path at [ex::plain $macro]"
    if {![check::that {[llength $pins] > 0} "$label: no pin word of its anchor"]} continue
    if {[string match rd_out* [lindex $pins 0]]} {
      set read_path $path
      check::equal [llength $pins] 32 "$label: read-data pins in the anchor word"
    }
    set held [lmap {id array} $arrays {expr {[dict get $array datapath] eq $path ? $id : [continue]}}]
    if {[llength $held] != 1} {
      if {$path eq $read_path} {
        set reason [lsearch -inline -index 1 [records::of $records left] $path]
        check::fail "$label: [llength $held] arrays planned for the read datapath (left: $reason)"
      }
      continue
    }
    set array [dict get $arrays [lindex $held 0]]
    check_anchored $macro $path $array $pins $label
    if {$path eq $read_path} {
      dict set structures [dict get $data structure] 1
      dict set mirrors $macro [dict get $array mirror]
    }
  }
  check::that {$read_path ne ""} "no datapath holds the read data of [ex::plain $macro]"
}
check::equal [dict size $structures] 1 "structures among the SRAM read lanes"
if {[llength $macros] == 2 && [dict size $mirrors] == 2} {
  check::that {[lindex [dict values $mirrors] 0] ne [lindex [dict values $mirrors] 1]} \
      "both lanes have mirror [lindex [dict values $mirrors] 0]"
}

# every planned cell legal, the planned cells free of one another and of the keep-outs
set planned {}
dict for {id array} $arrays {
  lappend planned {*}[dict get $array cells]
}
foreach record [records::of $records displace] {
  lappend planned [lrange $record 1 end]
}
legal::check $planned "planned"
legal::check_keepouts $planned $snapshot_records "planned"

# the database ends legal for every cell that the tool placed
set placed {}
foreach change [plan::changes [file join $out changes.tcl]] {
  if {[lindex $change 0] eq "replay_place"} {
    set inst [db::inst [lindex $change 1]]
    lassign [$inst getLocation] x y
    lappend placed [list [$inst getName] $x $y [db::orient $inst]]
  }
}
check::note "[llength $planned] cells planned, [llength $placed] placed by the run"
legal::check $placed "after the run"
check::finish
