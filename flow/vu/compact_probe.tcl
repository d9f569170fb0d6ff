# openroad -exit flow/vu/compact_probe.tcl, with PROBE_ODB, PROBE_PLAN (a plan
# of the tool whose slice records name the datapaths' cells), PROBE_PATHS,
# PROBE_FACTOR, PROBE_LIBS, PROBE_SDC and VU_FLOW set, and PROBE_OUT to keep
# the result: pulls the cells of the datapaths towards their median centre by
# the factor, then legalizes the whole design with the flow's detailed
# placement steps and times it with placement parasitics
suppress_message STA 1212
foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
source $::env(VU_FLOW)/setRC.tcl
source $::env(PROBE_SDC)
set block [ord::get_db_block]
set paths $::env(PROBE_PATHS)
set factor $::env(PROBE_FACTOR)
set members {}
set f [open $::env(PROBE_PLAN)]

# cells of the datapaths
while {[gets $f line] >= 0} {
  # the name is kept as written, with the escapes that the database holds
  set fields [split $line " "]
  if {[lindex $fields 0] ne "slice"} continue
  set d [lindex $fields 1]
  if {$d ni $paths} continue
  dict lappend members $d [lindex $fields 3]
}
close $f

# pulled in about the median centre
set moved 0
dict for {d names} $members {
  set xs {}
  set ys {}
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts stderr "probe: no instance $name in the database"
      exit 1
    }
    set box [$inst getBBox]
    lappend insts $inst
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set mx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set my [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach inst $insts x $xs y $ys {
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    $inst setLocation [expr {int($mx + $factor * ($x - $mx) - $w / 2)}] [expr {int($my + $factor * ($y - $my) - $h / 2)}]
    incr moved
  }
}
puts "probe: $moved cells of [dict size $members] datapaths pulled in by $factor"
estimate_parasitics -placement
puts [format "probe: before legalization wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# legal, as the flow's detailed placement makes it
detailed_placement
improve_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
puts [format "probe: legal wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {[info exists ::env(PROBE_OUT)] && $::env(PROBE_OUT) ne ""} {
  write_db $::env(PROBE_OUT)
}
