include = "signoff/lsu.limits.toml"
design = "flow/lsu/design.json"

[vars]
build = "build/ci-lsu"

[files]
synth = "$build/start/results/ihp-sg13g2/lsu/base/1_2_yosys.v"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/lsu/func.sdc"]
vars = { LSU_NETLIST = "ci" }

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library that
# counts in pF; those pins are held to the design's limit in the SDC.
[[timing.macro_pin]]
name = ["g_bank*.u_sram/A_DOUT*"]
reason = "the SRAM's A_DOUT limit is written in farads (6.4e-14) against a library in pF, which no load meets"
