source [file join [file dirname [info script]] prologue.tcl]

# derived arrays beside fakeram7_256x32 read pins on the placed SRAM cases,
# with every SRAM datapath a candidate: each array cell within one row of its
# own pin, parts in their bands, planned and placed cells legal, and lanes
# mirrored only where their SRAMs are mirror images of one master
set case [check::env SDP_CASE]
check::begin sram_derived_$case
set dir [check::workdir sram_derived_$case]
cases::load $case
set config [cases::config $case $dir {candidate_fraction 0.5}]
db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set records [plan::read [file join $out plan.txt]]
set snapshot_records [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set words [ex::words $records]
set paths [ex::datapaths $records]
set arrays [plan::arrays $records]
set row_height [[[lindex [[db::block] getRows] 0] getSite] getHeight]

proc pin_centre {macro pin} {
  set iterm [[db::inst $macro] findITerm $pin]
  if {$iterm eq "NULL"} {
    check::stop "test case: no pin $pin on [ex::plain $macro]"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# band extents in database units
set row_ys [lsort -integer -unique [lmap row [[db::block] getRows] {lindex [$row getOrigin] 1}]]
set bands {}
foreach band [records::of $records band] {
  lassign $band id x0 x1 low high
  dict set bands $id [list $x0 [lindex $row_ys $low] $x1 [expr {[lindex $row_ys $high] + $row_height}]]
}

set read_arrays {}
foreach inst [[db::block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set macro [$inst getName]
  dict for {path data} $paths {
    if {[dict get $data anchor] ne $macro} continue
    set pins {}
    foreach word [dict get $data members] {
      set bits [dict get $words $word bits]
      if {[dict get $words $word kind] eq "macro" && [lindex $bits 0 0] eq $macro} {
        set pins [lmap bit $bits {lindex $bit 1}]
      }
    }
    if {![string match rd_out* [lindex $pins 0]]} continue
    set label "read datapath $path at [ex::plain $macro]"
    set held [dict keys [dict filter $arrays script {id array} {expr {[dict get $array datapath] eq $path}}]]
    if {![check::equal [llength $held] 1 "$label: arrays"]} {
      set left [lsearch -inline -index 1 [records::of $records left] $path]
      check::note "$label: left as [lrange $left 2 3]"
      continue
    }
    set id [lindex $held 0]
    set array [dict get $arrays $id]
    dict set read_arrays $macro [list $id [$inst getOrient] [dict get $array mirror]]

    # every cell within one row of its own pin
    set bits [ex::slice_bits $paths $path]
    set far 0
    foreach cell [dict get $array cells] {
      lassign $cell name x y orient
      if {![dict exists $bits $name]} continue
      set bit [dict get $bits $name]
      lassign [pin_centre $macro [lindex $pins $bit]] px py
      set height [[[db::inst $name] getMaster] getHeight]
      set dy [expr {abs($y + $height / 2.0 - $py)}]
      if {$dy > $row_height} {
        incr far
        if {$far <= 5} {
          check::fail "$label: [ex::plain $name] of bit $bit is [format %.3f [expr {$dy / 1000.0}]] um from its pin"
        }
      }
    }
    check::equal $far 0 "$label: cells more than one row from their pins"
    lassign [dict get $array box] ax0 ay0 ax1 ay1
    lassign [pin_centre $macro [lindex $pins 0]] px
    check::note "$label: array $id spans x [expr {$ax0 / 1000.0}] to [expr {$ax1 / 1000.0}] um, pins at x [expr {$px / 1000.0}] um"

    # parts in their bands, in bit order, the array box their union
    set parts [lsort -integer -index 1 [lmap part [records::of $records part] {
      expr {[lindex $part 0] eq $id ? $part : [continue]}
    }]]
    set next 0
    foreach part $parts {
      lassign $part part_id index band x0 y0 x1 y1 low high
      check::equal $low $next "$label: first bit of part $index"
      set next [expr {$high + 1}]
      if {[check::that {[dict exists $bands $band]} "$label: part $index names unknown band $band"]} {
        lassign [dict get $bands $band] bx0 by0 bx1 by1
        check::that {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} \
            "$label: part $index ($x0 $y0 $x1 $y1) leaves band $band"
      }
    }
    check::equal $next [llength $pins] "$label: bits held by the parts"
  }
}
check::that {[dict size $read_arrays] > 0} "no read datapath has an array"

# mirror: y or x only between SRAMs that are mirror images, none otherwise
if {[dict size $read_arrays] == 2} {
  lassign [dict values $read_arrays] first second
  set orients [lsort [list [lindex $first 1] [lindex $second 1]]]
  set images [expr {$orients in {{MY R0} {MX R0} {MX R180} {MY R180}}}]
  check::note "SRAM orientations $orients, mirrors [lindex $first 2] and [lindex $second 2]"
  if {!$images} {
    check::equal [list [lindex $first 2] [lindex $second 2]] {none none} \
        "mirrors of lanes whose SRAMs ($orients) are not mirror images"
  }
}

# planned and placed cells legal, off the keep-outs
set planned {}
dict for {id array} $arrays {
  lappend planned {*}[dict get $array cells]
}
foreach record [records::of $records displace] {
  lappend planned [lrange $record 1 end]
}
legal::check $planned "planned"
legal::check_keepouts $planned $snapshot_records "planned"
set placed {}
foreach change [plan::changes [file join $out changes.tcl]] {
  if {[lindex $change 0] eq "replay_place"} {
    set inst [db::inst [lindex $change 1]]
    lassign [$inst getLocation] x y
    lappend placed [list [$inst getName] $x $y [db::orient $inst]]
  }
}
legal::check $placed "after the run"
check::note "[llength $planned] cells planned, [llength $placed] placed by the run"
check::finish
