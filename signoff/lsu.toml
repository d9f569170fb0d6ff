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

# The SRAMs' A_DOUT pins are not listed under [[timing.macro_pin]], which
# would hold them to the SDC's design limit of 0.6 pF. Sign-off reads their
# own limit, written 6.4e-14 in a library that counts in pF, as 0.064 pF,
# the last load of their delay tables.
