# times in ns; the period is kept in the measurement record of the netlist
# that LSU_NETLIST names, the first one unless set
set netlist first
if {[info exists ::env(LSU_NETLIST)] && $::env(LSU_NETLIST) ne ""} { set netlist $::env(LSU_NETLIST) }
set record [open $sdc_dir/$netlist/measure.mk]
set found [regexp -line {^export LSU_CLOCK_PERIOD = ([0-9.]+)$} [read $record] -> clock_period]
close $record
if {!$found} { error "no LSU_CLOCK_PERIOD in $sdc_dir/$netlist/measure.mk" }
# a run built at an earlier period of the record is judged at its own,
# which the judge passes in LSU_CLOCK_PERIOD
if {[info exists ::env(LSU_CLOCK_PERIOD)] && $::env(LSU_CLOCK_PERIOD) ne ""} {
  set clock_period $::env(LSU_CLOCK_PERIOD)
}

set setup_uncertainty 0.10
set hold_uncertainty 0.05

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views come with the macro, apart from the cell library and its
# corners (the fast one is at -55 C), so the SRAM takes twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */RM_IHPSG13_1P_256x64_c2_bm_bist]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */RM_IHPSG13_1P_256x64_c2_bm_bist]

# the limit of the library's mid-size drivers, which binds only its largest
# ones; the SRAM's read data pins keep their own 0.064 pF
set_max_capacitance 0.6 [current_design]
