source $::env(PLATFORM_DIR)/pdn.tcl

# SRAM supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# SRAMs: the stock grid does not reach their supply pins, which run upright
# on Metal4, so Metal5 straps cross them and join the TopMetal1 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
