set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]

check::begin unpack_liberty
set target [file join [check::env SDP_CASES_WORK] lib]
file mkdir $target
set source [file join [check::env FLOW_HOME] platforms asap7 lib NLDM]

# yosys reads plain Liberty only
foreach corner {SS FF} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name asap7sc7p5t_${group}_RVT_${corner}_nldm_$version.lib
    set packed [file join $source $name.gz]
    set plain [file join $source $name]
    if {[file exists $packed]} {
      exec zcat $packed > [file join $target $name]
    } elseif {[file exists $plain]} {
      file copy -force $plain [file join $target $name]
    } else {
      check::stop "Liberty file missing: $packed"
    }
  }
}
check::finish
