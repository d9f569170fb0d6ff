# openroad -exit flow/lsu/dout_load.tcl, with the layout, parasitics and
# Liberty of one corner in JUDGE_ODB, JUDGE_SPEF and JUDGE_LIBS, writes the
# SRAM read data's loads to JUDGE_OUT and a table of every pin beside it
foreach name {odb spef libs out} { set $name $::env(JUDGE_[string toupper $name]) }

# the pins are held to 0.064 pF, the last load of A_DOUT's delay tables, and
# not to the limit in the Liberty, which the kit writes as 6.4e-14 in a
# library that counts in pF
set master RM_IHPSG13_1P_256x64_c2_bm_bist
set limit_pf 0.064

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
if {![file exists $spef]} { error "dout_load: no parasitics in $spef" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set scene [sta::cmd_scene]
set cells [get_cells -hierarchical * -filter "ref_name == $master"]
if {![llength $cells]} { error "dout_load: no instance of $master" }

# loads, worst first
set rows {}
foreach cell $cells {
  if {[$cell liberty_cell] eq "NULL"} { error "dout_load: no Liberty for [get_full_name $cell]" }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {![string match {A_DOUT\[*\]} [get_property $pin lib_pin_name]]} continue
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set iterator [$net pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $pin} continue
        incr loads
        if {[$other liberty_port] eq "NULL" && ![$other is_top_level_port]} {
          error "dout_load: no Liberty for [get_full_name $other] on [get_full_name $net]"
        }
      }
      $iterator finish
    }
    # a pin with nothing on its net has no wire to annotate
    if {$loads && ![sta::parasitics_annotated $pin $scene]} {
      error "dout_load: [get_full_name $net] at [get_full_name $pin] has no parasitics in $spef"
    }
    set load_pf [expr {$loads ? 1e12 * [$net capacitance $scene max] : 0.0}]
    lappend rows [list [get_full_name $pin] $load_pf $loads]
  }
}
if {![llength $rows]} { error "dout_load: $master has no A_DOUT pin" }
if {![llength [lsearch -all -exact -not -index 2 $rows 0]]} { error "dout_load: no A_DOUT pin drives a load" }
set rows [lsort -real -decreasing -index 1 $rows]

set over 0
set report [open [file rootname $out].rpt w]
puts $report [format "%-40s %12s %6s %12s" pin load_pf loads limit_pf]
foreach row $rows {
  lassign $row name load_pf loads
  if {![string is double -strict $load_pf]} { error "dout_load: load '$load_pf' at $name" }
  if {$load_pf > $limit_pf} { incr over }
  puts $report [format "%-40s %12.5f %6d %12.3f%s" $name $load_pf $loads $limit_pf [expr {$load_pf > $limit_pf ? " over" : ""}]]
}
close $report

set figures [open $out w]
puts $figures "dout_pins [llength $rows]"
puts $figures "dout_load_pf [format %.5f [lindex $rows 0 1]]"
puts $figures "dout_over $over"
close $figures
