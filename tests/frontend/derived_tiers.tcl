source [file join [file dirname [info script]] prologue.tcl]
source [file join $tests lib sram_ihp.tcl]

# write registers of sg13g2_dfrbpq_1 on the A_DIN pins of two
# RM_IHPSG13_1P_256x64_c2_bm_bist banks side by side, with the default
# derived arrays and every bank's datapath a candidate
set case [check::env SDP_CASE]
check::begin derived_tiers_$case
set dir [check::workdir derived_tiers_$case]
read_db [sram_ihp::db $case]
set config [sram_ihp::config $case $dir {candidate_fraction 1.0 confirm none}]
set start [db::dump]

db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
check::note "sdp::run: $message"
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}
set snapshot [records::read [file join $out snapshot.txt] "sdp-snapshot 1"]
set records [plan::read [file join $out plan.txt]]
set words [ex::words $records]
set paths [ex::datapaths $records]
set arrays [plan::arrays $records]

set block [db::block]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [$first_row getSpacing]
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set fraction [region::fraction $config]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the hold cell and the start's hold slack of every macro pin
set hold_cell [sram_ihp::hold_cell [sram_ihp::config_libs $config fast] [sram_ihp::config_libs $config slow] \
    $row_height $site_width [$block getDbUnitsPerMicron]]
set macro_hold [sram_ihp::macro_hold $snapshot]
check::note "hold cell [dict get $hold_cell name], [dict get $hold_cell width] sites,\
    [format %.1f [dict get $hold_cell fast]] ps fast, [format %.1f [dict get $hold_cell slow]] ps slow"

# each bank: its A_DIN pins, the flop on each, and the expected tiers
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  set macro [$inst getName]
  set pins {}
  set flops {}
  set widest 0
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$inst findITerm "A_DIN\[$bit\]"]
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_dfrbpq_1"} {
      check::stop "test case: A_DIN\[$bit\] of [ex::plain $macro] is not driven by an sg13g2_dfrbpq_1"
    }
    set sites [expr {[[$driver getMaster] getWidth] / $site_width}]
    set pad [expr {$fraction > 0 ? max(1, int(ceil($fraction * $sites - 1e-9))) : 0}]
    set key [list $macro "A_DIN\[$bit\]"]
    set fast inf
    set slow inf
    if {[dict exists $macro_hold $key fast]} {
      set fast [dict get $macro_hold $key fast]
    }
    if {[dict exists $macro_hold $key slow]} {
      set slow [dict get $macro_hold $key slow]
    }
    set need [sram_ihp::need $hold_cell $fast $slow]
    set widest [expr {max($widest, $sites + max($pad, $need * [dict get $hold_cell width]))}]
    dict set pins $bit [pin_centre $iterm]
    dict set flops [$driver getName] [list $bit $fast $slow $need]
  }
  set xs [lmap bit [lsort -integer [dict keys $pins]] {lindex [dict get $pins $bit] 0}]
  set gaps [lsort -real [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {abs($b - $a)}}]]
  set pitch [expr {([lindex $gaps 31] + [lindex $gaps 30]) / 2.0}]
  set tiers [expr {int(ceil($widest / ($pitch / $site_width) - 1e-9))}]
  set rounded [expr {int(ceil($widest / double(round($pitch / $site_width)) - 1e-9))}]
  if {$rounded != $tiers} {
    check::fail "test case: the tiers differ with the pitch in whole sites ($rounded against $tiers)"
  }
  set needs [lsort -unique -integer [lmap {name flop} $flops {lindex $flop 3}]]
  check::note "[ex::plain $macro]: pin pitch [expr {$pitch / 1000.0}] um\
      ([format %.2f [expr {$pitch / $site_width}]] sites), padded flop $widest sites,\
      hold cells needed $needs, $tiers tiers"
  dict set banks $macro [dict create pins $pins flops $flops pitch $pitch tiers $tiers]
}
check::equal [dict size $banks] 2 "test case: banks"
dict for {macro bank} $banks {
  check::that {[dict get $bank tiers] >= 2} "test case: the padded flop of [ex::plain $macro] fits its pitch, so it needs no tiers"
}

# bands in database units
set bands {}
foreach band [records::of $records band] {
  lassign $band id x0 x1 low high
  dict set bands $id [list $x0 [lindex $row_ys $low] $x1 [expr {[lindex $row_ys $high] + $row_height}] $low $high]
}
proc band_of {x y} {
  dict for {id band} $::bands {
    lassign $band x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $id
    }
  }
  return ""
}

# every bank's lane has one array along the sites, with its flops in their
# slices in pin order, no flop left, and each flop within one pitch of its
# pin on the row of its tier
set planned {}
dict for {id array} $arrays {
  lappend planned {*}[dict get $array cells]
}
foreach record [records::of $records displace] {
  lappend planned [lrange $record 1 end]
}
set engine_left {}
foreach record [records::of $records left] {
  dict set engine_left [lindex $record 0] [lrange $record 1 end]
}
set flop_sites {}
dict for {macro bank} $banks {
  set label [ex::plain $macro]
  set pitch [dict get $bank pitch]
  set tiers [dict get $bank tiers]
  set found ""
  dict for {path data} $paths {
    if {[dict get $data anchor] eq $macro} {
      foreach word [dict get $data members] {
        if {[dict get $words $word kind] eq "macro" && [string match A_DIN* [lindex [dict get $words $word bits] 0 1]]} {
          lappend found $path $word
        }
      }
    }
  }
  if {![check::equal [expr {[llength $found] / 2}] 1 "$label: datapaths anchored here that hold its A_DIN word"]} continue
  lassign $found path word
  set bits [ex::slice_bits $paths $path]
  set word_bits [dict get $words $word bits]
  foreach {name flop} [dict get $bank flops] {
    set pin "A_DIN\[[lindex $flop 0]\]"
    set bit [lsearch -exact [lmap item $word_bits {lindex $item 1}] $pin]
    if {![check::that {[dict exists $bits $name] && [dict get $bits $name] == $bit} \
            "$label: [ex::plain $name] is not in slice $bit of datapath $path, the bit of $pin"]} continue
    dict set flop_sites $name [list $macro $bit]
    if {[dict exists $engine_left $name]} {
      check::fail "$label: [ex::plain $name] left by the engine as [dict get $engine_left $name]"
    }
  }

  set held [dict keys [dict filter $arrays script {id array} {expr {[dict get $array datapath] eq $path}}]]
  if {![check::equal [llength $held] 1 "$label: arrays of datapath $path"]} continue
  set id [lindex $held 0]
  set array [dict get $arrays $id]
  check::equal [dict get $array axis] sites "$label: axis of array $id"
  check::equal [dict get $array mirror] none "$label: mirror of array $id, whose banks are both R0"

  # row of each flop; tier i mod k
  set tier_rows {}
  set far 0
  foreach cell [dict get $array cells] {
    lassign $cell name x y orient
    if {![dict exists $flop_sites $name]} continue
    lassign [dict get $flop_sites $name] - bit
    set index [lindex [dict get $bank flops $name] 0]
    lassign [dict get $bank pins $index] px py
    set width [[[db::inst $name] getMaster] getWidth]
    set dx [expr {abs($x + $width / 2.0 - $px)}]
    if {$dx > $pitch} {
      incr far
      if {$far <= 5} {
        check::fail "$label: [ex::plain $name] of bit $bit is [format %.2f [expr {$dx / 1000.0}]] um from A_DIN\[$index\] along the edge"
      }
    }
    set band [band_of $x $y]
    if {![check::that {$band ne ""} "$label: [ex::plain $name] at $x $y lies in no band"]} continue
    set row [lsearch -exact $row_ys $y]
    set distance [expr {abs($y + $row_height / 2.0 - $py)}]
    dict lappend tier_rows $band [list [expr {$bit % $tiers}] $row $distance $name $bit]
  }
  check::equal $far 0 "$label: flops more than one pitch from their pins"
  set placed_flops [llength [concat {*}[dict values $tier_rows]]]
  check::equal $placed_flops 64 "$label: flops in array $id"

  # in each band every row of tier t lies nearer the pins than every row of tier t + 1
  dict for {band items} $tier_rows {
    set spans {}
    foreach item $items {
      lassign $item tier row distance
      if {![dict exists $spans $tier]} {
        dict set spans $tier [list $distance $distance [list $row]]
      } else {
        lassign [dict get $spans $tier] near far_row rows
        dict set spans $tier [list [expr {min($near, $distance)}] [expr {max($far_row, $distance)}] [lsort -unique -integer [concat $rows $row]]]
      }
    }
    set order [lsort -integer [dict keys $spans]]
    check::note "$label band $band: rows of each tier [join [lmap tier $order {list $tier [lindex [dict get $spans $tier] 2]}] {, }]"
    foreach tier [lrange $order 0 end-1] next [lrange $order 1 end] {
      set limit [lindex [dict get $spans $tier] 1]
      set nearest [lindex [dict get $spans $next] 0]
      check::that {$limit < $nearest} \
          "$label band $band: tier $tier reaches [format %.0f $limit] dbu from the pins, tier $next starts at [format %.0f $nearest] dbu"
    }
    if {[dict size $tier_rows] == 1} {
      check::equal [llength $order] $tiers "$label: tiers holding flops"
    }
  }

  # parts in their bands and in bit order, and in the report
  set parts [lsort -integer -index 1 [lmap part [records::of $records part] {
    expr {[lindex $part 0] eq $id ? $part : [continue]}
  }]]
  set next 0
  set texts {}
  foreach part $parts {
    lassign $part - index band x0 y0 x1 y1 low high
    check::equal $low $next "$label: first bit of part $index of $id"
    set next [expr {$high + 1}]
    if {[check::that {[dict exists $bands $band]} "$label: part $index of $id names unknown band $band"]} {
      lassign [dict get $bands $band] bx0 by0 bx1 by1
      check::that {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} \
          "$label: part $index of $id ($x0 $y0 $x1 $y1) leaves band $band"
    }
    lappend texts "$band:$low-$high\($x0,$y0 $x1,$y1\)"
  }
  check::equal $next 64 "$label: bits held by the parts of $id"
  set report [split [check::read_text [check::need_file [file join $out report.txt] report.txt]] \n]
  set line [lsearch -inline -regexp $report "^$id\\s"]
  foreach text $texts {
    check::that {[string first $text $line] >= 0} "$label: report.txt gives no part $text for array $id: '$line'"
  }
}
check::equal [dict size $flop_sites] 128 "flops in the slices of the two bank datapaths"

# nothing of either lane left for want of room
foreach line [plan::left [file join $out left.tsv]] {
  lassign $line name path reason figure
  if {[dict exists $flop_sites $name]} {
    check::that {$reason ni {no_fit wire_longer shared_cell}} "[ex::plain $name] left as $reason $figure"
  }
}

# planned cells legal; then the flops locked on their planned sites, the
# other cells legalized around them, and check_placement on the whole block
legal::check $planned "planned"
legal::check_keepouts $planned $snapshot "planned"
set orient_of {N R0 FS MX FN MY S R180}
foreach cell $planned {
  lassign $cell name x y orient
  if {![dict exists $flop_sites $name]} continue
  set inst [db::inst $name]
  $inst setOrient [dict get $orient_of $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
if {[catch {detailed_placement} message]} {
  check::fail "detailed placement around the locked flops: $message"
}
if {[catch {check_placement -verbose} message]} {
  check::fail "check_placement with the flops on their planned sites: $message"
}
set moved 0
foreach cell $planned {
  lassign $cell name x y orient
  if {![dict exists $flop_sites $name]} continue
  set inst [db::inst $name]
  if {[list {*}[$inst getLocation] [db::orient $inst]] ne [list $x $y $orient] && [incr moved] <= 3} {
    check::fail "[ex::plain $name] moved by detailed placement from its planned site $x $y $orient"
  }
}
check::equal $moved 0 "flops moved by detailed placement"
check::finish
