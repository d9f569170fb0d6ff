# openroad -exit tests/cases/dout_load.tcl, into SDP_CASE_DIR: an
# RM_IHPSG13_1P_256x64_c2_bm_bist named as an lsu bank, whose A_DOUT[0] to
# [2] each drive one buffer
set dir $::env(SDP_CASE_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $dir

set netlist [open $dir/dout_load.v w]
puts $netlist {module dout_load (clk, q);
  input clk;
  output [2:0] q;
  wire [63:0] dout;
  RM_IHPSG13_1P_256x64_c2_bm_bist \g_bank[0].u_sram (.A_CLK(clk), .A_DOUT(dout));
  sg13g2_buf_1 b0 (.A(dout[0]), .X(q[0]));
  sg13g2_buf_1 b1 (.A(dout[1]), .X(q[1]));
  sg13g2_buf_1 b2 (.A(dout[2]), .X(q[2]));
endmodule}
close $netlist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $dir/dout_load.v
link_design dout_load
initialize_floorplan -die_area {0 0 900 800} -core_area {20 20 880 780} -site CoreSite

# the SRAM's pins face down from y = 600, with A_DOUT[0] to [2] at x = 50.6,
# 61.9 and 73.1
set block [ord::get_db_block]
set sram [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  set inst
}] 0]
$sram setLocation 40000 600000
$sram setPlacementStatus FIRM
foreach {name x} {b0 50 b1 62 b2 73} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * 1000}] 585000
  $inst setPlacementStatus PLACED
}

# estimated parasitics: every buffer under its pin, then b0 580 um below it
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $dir/near.spef
set b0 [$block findInst b0]
$b0 setLocation 50000 20000
estimate_parasitics -placement -spef_file $dir/far.spef
write_db $dir/dout_load.odb

# routed, with b0 in the far corner of the core
$b0 setLocation 850000 20000
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
detailed_placement
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -verbose 0
write_db $dir/routed.odb

# no A_DOUT bit read, then no SRAM either
foreach name {b0 b1 b2} { [[$block findInst $name] findITerm A] disconnect }
write_db $dir/unloaded.odb
odb::dbInst_destroy $sram
write_db $dir/nosram.odb
