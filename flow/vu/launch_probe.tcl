# openroad -exit flow/vu/launch_probe.tcl, with PROBE_ODB (a globally placed
# database), PROBE_PLAN (a plan of the tool whose slice records name the
# datapaths' cells), PROBE_PATHS, PROBE_FACTOR, PROBE_LIBS, PROBE_SDC and
# VU_FLOW set, and PROBE_OUT to keep the result.
#
# Clock probe: the launch registers of each datapath are gathered at its
# capture registers, so that the clock tree built later serves both from one
# branch. The capture registers are the datapath's own registers; a launch
# register is a register outside the datapath that drives a cell of it and
# whose loads that lie in some datapath of the plan lie in this one for at
# least PROBE_SHARE (0.9) of their number; loads in no datapath (buffers of
# global placement, gates that extraction left out) do not count. Each
# launch register moves to the median centre of the capture registers, with
# its offset from the launch registers' median centre scaled by the factor;
# with PROBE_TARGET=nearest it moves instead onto the capture register
# nearest to it, which moves it least (the factor is then not used).
# Legalization is left to the flow.
suppress_message STA 1212
foreach name {PROBE_ODB PROBE_PLAN PROBE_PATHS PROBE_FACTOR PROBE_LIBS PROBE_SDC VU_FLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "probe: $name is not set"
    exit 1
  }
}
set factor $::env(PROBE_FACTOR)
if {![string is double -strict $factor] || $factor < 0 || $factor > 1} {
  puts stderr "probe: PROBE_FACTOR must lie in 0 to 1, not '$factor'"
  exit 1
}
set share [expr {[info exists ::env(PROBE_SHARE)] ? $::env(PROBE_SHARE) : 0.9}]
set target [expr {[info exists ::env(PROBE_TARGET)] ? $::env(PROBE_TARGET) : "centre"}]
if {$target ni {centre nearest}} {
  puts stderr "probe: PROBE_TARGET must be centre or nearest, not '$target'"
  exit 1
}
foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
source $::env(VU_FLOW)/setRC.tcl
source $::env(PROBE_SDC)
set block [ord::get_db_block]
set core [$block getCoreArea]
set paths $::env(PROBE_PATHS)

# cells of the datapaths, as the plan names them, and the datapath of every
# cell that the plan places in one
source [file dirname [info script]]/probe_plan.tcl
set plan [plan_cells $::env(PROBE_PLAN) $paths $block]
set members [dict get $plan members]
set owner [dict get $plan owner]
foreach d $paths {
  if {![dict exists $members $d]} {
    puts stderr "probe: datapath $d has no slice record in $::env(PROBE_PLAN)"
    exit 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

# loads of an output net, as instances
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result [$iterm getInst] }
  }
  return $result
}

proc hpwl {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} { return 0 }
  return [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
}

estimate_parasitics -placement
puts [format "probe: before wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set moved_all 0
set nets_touched {}
set targets {}
dict for {d cells} $members {
  set inside {}
  set capture {}
  foreach inst $cells {
    dict set inside [$inst getName] 1
    if {[[$inst getMaster] isSequential]} { lappend capture $inst }
  }
  if {![llength $capture]} {
    puts stderr "probe: datapath $d has no register"
    exit 1
  }
  # launch registers: drivers outside the datapath, sequential, whose loads
  # lie in it
  set launch {}
  set seen {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set sname [$source getName]
        if {[dict exists $inside $sname] || [dict exists $seen $sname]} continue
        dict set seen $sname 1
        if {![[$source getMaster] isSequential]} continue
        set total 0
        set within 0
        foreach out [$source getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          foreach load [loads [$out getNet]] {
            if {![dict exists $owner [$load getName]]} continue
            incr total
            if {[dict exists $inside [$load getName]]} { incr within }
          }
        }
        if {$total && $within >= $share * $total} { lappend launch $source }
      }
    }
  }
  if {![llength $launch]} {
    puts "probe: datapath $d: no launch register, nothing moved"
    continue
  }
  set cx {}
  set cy {}
  foreach inst $capture {
    lassign [centre $inst] x y
    lappend cx $x
    lappend cy $y
  }
  set lx {}
  set ly {}
  foreach inst $launch {
    lassign [centre $inst] x y
    lappend lx $x
    lappend ly $y
  }
  set tx [median $cx]
  set ty [median $cy]
  set mx [median $lx]
  set my [median $ly]
  set distance 0
  foreach inst $launch x $lx y $ly {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets_touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    if {$target eq "nearest"} {
      set best ""
      foreach px $cx py $cy {
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set nx [expr {int($px - $w / 2)}]
          set ny [expr {int($py - $h / 2)}]
        }
      }
    } else {
      set nx [expr {int($tx + $factor * ($x - $mx) - $w / 2)}]
      set ny [expr {int($ty + $factor * ($y - $my) - $h / 2)}]
    }
    set nx [expr {max([$core xMin], min($nx, [$core xMax] - $w))}]
    set ny [expr {max([$core yMin], min($ny, [$core yMax] - $h))}]
    set distance [expr {$distance + abs($nx + $w / 2 - $x) + abs($ny + $h / 2 - $y)}]
    dict set targets $inst [list $nx $ny]
  }
  set dbu [$block getDefUnits]
  puts [format "probe: datapath %s: %d capture registers at (%.1f, %.1f) um, %d launch registers from (%.1f, %.1f) um, mean move %.1f um" \
    $d [llength $capture] [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] [llength $launch] \
    [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [expr {$distance / double([llength $launch]) / $dbu}]]
  incr moved_all [llength $launch]
}

# wire of the launch registers' nets before and after
set before 0
dict for {name net} $nets_touched { set before [expr {$before + [hpwl $net]}] }
dict for {inst xy} $targets { $inst setLocation {*}$xy }
set after 0
dict for {name net} $nets_touched { set after [expr {$after + [hpwl $net]}] }
set dbu [$block getDefUnits]
puts [format "probe: %d launch registers moved; their %d nets %.1f um before, %.1f um after" \
  $moved_all [dict size $nets_touched] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
estimate_parasitics -placement
puts [format "probe: after wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {[info exists ::env(PROBE_OUT)] && $::env(PROBE_OUT) ne ""} {
  write_db $::env(PROBE_OUT)
}
