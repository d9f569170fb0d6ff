set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]
source [file join $tests lib snapshot.tcl]
source [file join $tests lib sites.tcl]

check::begin sites_rules
set work [check::workdir sites_rules]
set cells [snap::asap7_cells]
set ram_dir [file join [snap::asap7_dir] lib NLDM]

# made-up physical-only masters, which no Liberty file knows
proc add_physical_masters {} {
  snap::add master EDGE_LEFT ENDCAP_PRE 108 270 Y asap7sc7p5t
  snap::add master EDGE_RIGHT ENDCAP_POST 108 270 Y asap7sc7p5t
  snap::add master SPACER_TEST CORE_SPACER 54 270 Y asap7sc7p5t
  snap::add master DIODE_TEST CORE_ANTENNACELL 54 270 Y asap7sc7p5t
  snap::add mpin DIODE_TEST A input signal
  snap::add mrect DIODE_TEST A M1 18 27 36 243
}

proc add_logic_masters {cells} {
  foreach name {INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
                TAPCELL_ASAP7_75t_R} {
    snap::add_master $cells $name
  }
}

# a via stack centred at SITE on the rail below ROW, HALF wide each way
proc add_via {site row half_x half_y stack} {
  set x [site_x $site]
  set y [row_y $row]
  snap::add via [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}] $stack
}

# taps and vias: 72 rows, ASAP7 tap pattern, one fixed flop, vias on rails
set row_count 72
set row_sites 1000
set x0 1080
set y0 1080
set x1 [expr {$x0 + 54 * $row_sites}]
proc row_y {row} {
  return [expr {$::y0 + 270 * $row}]
}
proc site_x {site} {
  return [expr {$::x0 + 54 * $site}]
}

snap::asap7_header taps {0 0 56160 21600}
snap::asap7_rows $row_count $x0 $y0 $row_sites
snap::add blockage [site_x 300] [expr {[row_y 50] + 50}] [site_x 310] [expr {[row_y 50] + 150}] hard
snap::add blockage [site_x 700] [row_y 30] [site_x 720] [row_y 40] soft
add_logic_masters $cells
add_physical_masters

set want_tap {}
set want_endcap {}
set want_fixed {}
set want_blockage {}
for {set site 300} {$site < 310} {incr site} {
  lappend want_blockage "50 $site"
}
for {set row 0} {$row < $row_count} {incr row} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  snap::add inst edge_l_$row EDGE_LEFT $x0 [row_y $row] $orient fixed
  snap::add inst edge_r_$row EDGE_RIGHT [site_x [expr {$row_sites - 2}]] [row_y $row] $orient fixed
  lappend want_endcap "$row 0" "$row 1" "$row [expr {$row_sites - 2}]" "$row [expr {$row_sites - 1}]"
  set taps [expr {$row % 2 ? {463 926} : {231 694}}]
  foreach site $taps {
    snap::add inst tap_${row}_$site TAPCELL_ASAP7_75t_R [site_x $site] [row_y $row] $orient locked
    lappend want_tap "$row $site" "$row [expr {$site + 1}]"
  }
}
snap::add inst pinned_flop DFFHQNx1_ASAP7_75t_R [site_x 500] [row_y 40] N fixed
for {set site 500} {$site < 520} {incr site} {
  lappend want_fixed "40 $site"
}
set placed 0
foreach {site row master} {20 3 INVx1_ASAP7_75t_R 140 7 NAND2x1_ASAP7_75t_R 610 22 BUFx2_ASAP7_75t_R
                           820 61 DFFHQNx1_ASAP7_75t_R 355 12 INVx1_ASAP7_75t_R} {
  set orient [expr {$row % 2 ? "FS" : "N"}]
  snap::add inst logic_$placed $master [site_x $site] [row_y $row] $orient placed
  incr placed
}

# physical-only cells are obstacles whatever their status
snap::add inst spacer_0 SPACER_TEST [site_x 900] [row_y 9] FS placed
snap::add inst diode_0 DIODE_TEST [site_x 901] [row_y 9] FS placed
lappend want_fixed "9 900" "9 901"

# stacks like the M2 to M5 power vias on the rails, and two that bar nothing
set low_stack M2+V2+M3+V3+M4+V4+M5
set via_sites {100 5 150 10 400 20 600 33 800 60 880 71 50 44 260 14}
proc add_vias {} {
  foreach {site rail} $::via_sites {
    add_via $site $rail 60 60 $::low_stack
  }
  add_via 330 25 60 60 M5+V5+M6
  add_via 660 55 30 40 V1+M2
}
add_vias
snap::add scene func_slow func slow slow

set snapshot [snap::write [file join $work taps.txt]]
set snapshot_records [records::read $snapshot "sdp-snapshot 1"]
set sites [engine::records sites $snapshot [file join $work taps.sites] "sdp-sites 1"]

records::expect_fields $sites model 3
records::expect_fields $sites srow 6
records::expect_fields $sites band 5
records::expect_fields $sites mask 4
check::equal [records::of $sites model] {{270 54 1}} "model record"

set srows [records::of $sites srow]
check::equal [llength $srows] $row_count "srow count"
foreach srow $srows {
  lassign $srow index name y orient row_x0 row_x1
  check::equal $name ROW_$index "srow $index name"
  check::equal $y [row_y $index] "srow $index y"
  check::equal $orient [expr {$index % 2 ? "FS" : "N"}] "srow $index orientation"
  check::equal "$row_x0 $row_x1" "$x0 $x1" "srow $index extent"
}

# taps, vias and partial blockages mask sites; none of them cuts the band
set bands [records::of $sites band]
check::equal [llength $bands] 1 "band count with taps and vias only"
check::equal [lrange [lindex $bands 0] 1 end] "$x0 $x1 0 [expr {$row_count - 1}]" "band spans every row"

set masked [sites::masked $sites]
foreach mask [records::of $sites mask] {
  lassign $mask row low high reason
  check::that {$reason in {tap endcap fixed blockage keepout}} "mask reason $reason"
  check::that {$low <= $high && $low >= 0 && $high < $row_sites && $row >= 0 && $row < $row_count} \
      "mask range $mask"
}
check::same_set [sites::masked_reason $masked tap] $want_tap "tap masks"
check::same_set [sites::masked_reason $masked endcap] $want_endcap "endcap masks"
check::same_set [sites::masked_reason $masked fixed] $want_fixed "fixed-cell masks"
check::same_set [sites::masked_reason $masked blockage] $want_blockage "partial blockage masks"

set others {}
foreach item [concat $want_tap $want_endcap $want_fixed $want_blockage] {
  dict set others $item 1
}
# with flops in use some master fits beside every via, so the rule gives
# few or no keep-out masks here
set want_keepout [sites::expected_keepouts $snapshot_records $others]
check::same_set [sites::masked_reason $masked keepout] $want_keepout "via keep-out masks, all masters"

# order of records within a type carries no meaning
set shuffled [snap::write [file join $work taps_shuffled.txt] 1]
set again [engine::records sites $shuffled [file join $work taps_shuffled.sites] "sdp-sites 1"]
check::equal [lsort [records::of $again srow]] [lsort $srows] "srows after shuffling"
check::equal [lsort [lmap band [records::of $again band] {lrange $band 1 end}]] \
    [lsort [lmap band $bands {lrange $band 1 end}]] "bands after shuffling"
set masked_again [sites::masked $again]
foreach reason {tap endcap fixed blockage keepout} {
  check::same_set [sites::masked_reason $masked_again $reason] [sites::masked_reason $masked $reason] \
      "$reason masks after shuffling"
}

# standard output when no file is given
if {[catch {exec [engine::path] sites $snapshot 2>@1} text]} {
  check::fail "sdp-engine sites to standard output failed: $text"
} else {
  check::equal [string trimright $text \n] [string trimright [check::read_text [file join $work taps.sites]] \n] \
      "standard output equals the -o file"
}

# keep-outs by the geometric rule at every via, with only an inverter in use
snap::asap7_header vias {0 0 56160 21600}
snap::asap7_rows $row_count $x0 $y0 $row_sites
foreach name {INVx1_ASAP7_75t_R TAPCELL_ASAP7_75t_R} {
  snap::add_master $cells $name
}
snap::add inst tap_0 TAPCELL_ASAP7_75t_R [site_x 231] [row_y 0] N locked
snap::add inst inv_0 INVx1_ASAP7_75t_R [site_x 20] [row_y 3] FS placed
snap::add inst inv_1 INVx1_ASAP7_75t_R [site_x 40] [row_y 6] N placed
add_vias
snap::add scene func_slow func slow slow
set via_snapshot [snap::write [file join $work vias.txt]]
set want_keepout [sites::expected_keepouts [records::read $via_snapshot "sdp-snapshot 1"] \
    [dict create 0\ 231 1 0\ 232 1]]
foreach {site rail} [concat $via_sites 660 55] {
  set near 0
  foreach item $want_keepout {
    lassign $item row s
    if {abs($s - $site) <= 3 && ($row == $rail || $row == $rail - 1)} {
      set near 1
    }
  }
  if {!$near} {
    check::stop "test case: the via at site $site, rail $rail, bars no site by the rule"
  }
}
foreach item $want_keepout {
  lassign $item row s
  if {abs($s - 330) <= 3} {
    check::stop "test case: the M5 to M6 stack should bar nothing"
  }
}
set via_result [engine::records sites $via_snapshot [file join $work vias.sites] "sdp-sites 1"]
set via_masked [sites::masked $via_result]
check::same_set [sites::masked_reason $via_masked keepout] $want_keepout "via keep-out masks, inverter only"
check::same_set [sites::masked_reason $via_masked tap] {{0 231} {0 232}} "tap masks beside vias"
check::equal [llength [records::of $via_result band]] 1 "vias cut no band"
check::note "[llength $want_keepout] keep-out sites expected from [llength [records::of [records::read $via_snapshot "sdp-snapshot 1"] via]] vias"

# bands are cut at a macro with its halo and at a full-height hard blockage
snap::asap7_header bands {0 0 56160 50000}
snap::asap7_rows $row_count $x0 $y0 $row_sites
snap::add blockage [site_x 100] [row_y 0] [site_x 150] [row_y 6] hard
add_logic_masters $cells
snap::add_master [snap::lef_masters [file join [snap::asap7_dir] lef fakeram7_256x32.lef]] fakeram7_256x32
snap::add liberty slow slow [file join $ram_dir fakeram7_256x32.lib]
snap::add liberty fast fast [file join $ram_dir fakeram7_256x32.lib]
set ram_x [site_x 540]
snap::add halo ram 2160 2000 2170 2000
snap::add inst ram fakeram7_256x32 $ram_x [row_y 20] N fixed
snap::add inst logic_0 INVx1_ASAP7_75t_R [site_x 20] [row_y 3] FS placed
set bands_snapshot [snap::write [file join $work bands.txt]]
set bands_sites [engine::records sites $bands_snapshot [file join $work bands.sites] "sdp-sites 1"]
set got {}
foreach band [records::of $bands_sites band] {
  lappend got [lrange $band 1 end]
}
set cut_left [expr {$ram_x - 2160}]
set cut_right [expr {$ram_x + 8360 + 2170}]
set want [list \
    "$x0 [site_x 100] 0 5" "[site_x 150] $x1 0 5" \
    "$x0 $x1 6 11" \
    "$x0 $cut_left 12 71" "$cut_right $x1 12 71"]
check::same_set $got $want "bands around a blockage and a macro halo"

# physical-only masters need no Liberty; every logic master does. The site
# model alone reads no Liberty, so these go through extraction.
proc small_case {name {extra {}}} {
  global cells work
  snap::asap7_header $name {0 0 12000 4000}
  snap::asap7_rows 8 1080 1080 180
  add_logic_masters $cells
  add_physical_masters
  snap::add inst tap_0 TAPCELL_ASAP7_75t_R 1080 1080 N locked
  snap::add inst edge_0 EDGE_LEFT 1080 1350 FS fixed
  snap::add inst spacer_0 SPACER_TEST 2160 1620 N placed
  snap::add inst diode_0 DIODE_TEST 2214 1620 N placed
  snap::add inst inv_0 INVx1_ASAP7_75t_R 3240 1080 N placed
  uplevel 1 $extra
  return [snap::write [file join $work $name.txt]]
}

set physical [small_case physical]
set result [engine::run extract $physical [file join $work physical.extract]]
check::equal [dict get $result status] 0 "physical-only masters without Liberty: [dict get $result message]"

set logic [small_case logic {
  snap::add master LOGIC_TEST CORE 162 270 X+Y asap7sc7p5t
  snap::add mpin LOGIC_TEST A input signal
  snap::add mpin LOGIC_TEST Y output signal
  snap::add mrect LOGIC_TEST A M1 18 27 36 243
  snap::add mrect LOGIC_TEST Y M1 126 27 144 243
  snap::add inst unknown_0 LOGIC_TEST 4320 1080 N placed
}]
engine::expect_error extract $logic [file join $work logic.extract] SDP-004 LOGIC_TEST

set one_corner [small_case one_corner {
  snap::remove liberty
  foreach file [snap::asap7_liberty SS] {
    snap::add liberty slow slow $file
  }
  foreach file [snap::asap7_liberty FF] {
    if {![string match *INVBUF* $file]} {
      snap::add liberty fast fast $file
    }
  }
}]
engine::expect_error extract $one_corner [file join $work one_corner.extract] SDP-004 \
    {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# one site of one height in every row
set two_heights [small_case two_heights {
  snap::add site tall_site 54 540 CORE Y
  snap::add row ROW_TALL tall_site 1080 3240 N 180 54
}]
engine::expect_error sites $two_heights [file join $work two_heights.sites] SDP-003

set hybrid [small_case hybrid {
  snap::add site wide_site 108 270 CORE Y
  snap::add row ROW_WIDE wide_site 1080 3240 N 90 108
}]
engine::expect_error sites $hybrid [file join $work hybrid.sites] SDP-003

foreach orient {FN E} {
  set rotated [small_case row_$orient [string map [list ORIENT $orient] {
    snap::add row ROW_ODD asap7sc7p5t 1080 3240 ORIENT 180 54
  }]]
  engine::expect_error sites $rotated [file join $work row_$orient.sites] SDP-013
}

snap::asap7_header wide {0 0 4000 4000}
snap::asap7_rows 8 1080 1080 20
add_logic_masters $cells
snap::add_master $cells DFFHQNx2_ASAP7_75t_R
snap::add inst tap_0 TAPCELL_ASAP7_75t_R 1080 1080 N locked
snap::add inst inv_0 INVx1_ASAP7_75t_R 1296 1350 FS placed
snap::add inst wide_0 DFFHQNx2_ASAP7_75t_R 1080 1890 FS placed
set wide [snap::write [file join $work wide.txt]]
engine::expect_error sites $wide [file join $work wide.sites] SDP-009 DFFHQNx2_ASAP7_75t_R

set hash_name [small_case hash_name {
  snap::add inst #inv INVx1_ASAP7_75t_R 4320 1080 N placed
}]
engine::expect_error sites $hash_name [file join $work hash_name.sites] SDP-013

# parse errors name the line
set good [check::read_text $physical]
set lines [split [string trimright $good \n] \n]
set broken [file join $work truncated.txt]
check::write_text $broken "[join [lrange $lines 0 end-1] \n]\n"
engine::expect_error sites $broken [file join $work truncated.sites] SDP-011

set row_line [lsearch -glob $lines "row *"]
set bad_fields [lreplace $lines $row_line $row_line "[lindex $lines $row_line] 7"]
check::write_text [file join $work fields.txt] "[join $bad_fields \n]\n"
engine::expect_error sites [file join $work fields.txt] [file join $work fields.sites] SDP-011 \
    "[expr {$row_line + 1}]"

set unknown [linsert $lines $row_line "bogus 1 2 3"]
check::write_text [file join $work unknown.txt] "[join $unknown \n]\n"
engine::expect_error sites [file join $work unknown.txt] [file join $work unknown.sites] SDP-011 \
    "[expr {$row_line + 1}]"

set version [lreplace $lines 0 0 "sdp-snapshot 2"]
check::write_text [file join $work version.txt] "[join $version \n]\n"
engine::expect_error sites [file join $work version.txt] [file join $work version.sites] SDP-011

check::finish
