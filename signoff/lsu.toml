# the limits and design file of the netlist: none for the first, "-drop"
# for the drop, whose clock its own measurement set
include = "signoff/lsu$variant.limits.toml"
design = "flow/lsu/design$variant.json"
patience = 4

[vars]
build = "build/lsu-first"
run = "default"
netlist = "first"
variant = ""

[files]
synth = "$build/runs/$run/results/ihp-sg13g2/lsu/base/1_2_yosys.v"
odb = "$build/runs/$run/results/ihp-sg13g2/lsu/base/6_final.odb"
gds = "$build/runs/$run/results/ihp-sg13g2/lsu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/lsu/func.sdc"]
vars = { LSU_NETLIST = "$netlist" }

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library that
# counts in pF; those pins are held to the design's limit in the SDC.
[[timing.macro_pin]]
name = ["g_bank*.u_sram/A_DOUT*"]
reason = "the SRAM's A_DOUT limit is written in farads (6.4e-14) against a library in pF, which no load meets"
