# Sourced by the probes (compact_probe.tcl, launch_probe.tcl): the cells of
# a plan's datapaths. plan_cells reads the slice records of PLAN and returns
# a dictionary of two entries: members, the instances of each datapath in
# PATHS, and owner, the datapath of every instance that the plan places in
# one, by instance name. A named cell of PATHS missing from the database
# stops the run. Names are kept as written, with the escapes that the
# database holds.
proc plan_cells {plan paths block} {
  set members {}
  set owner {}
  set f [open $plan]
  while {[gets $f line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "slice"} continue
    set d [lindex $fields 1]
    set inst [$block findInst [lindex $fields 3]]
    if {$inst ne "NULL"} { dict set owner [$inst getName] $d }
    if {$d ni $paths} continue
    if {$inst eq "NULL"} {
      puts stderr "probe: no instance [lindex $fields 3] in the database"
      exit 1
    }
    dict lappend members $d $inst
  }
  close $f
  return [dict create members $members owner $owner]
}
