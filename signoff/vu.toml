include = "signoff/vu.limits.toml"
design = "flow/vu/design.json"
patience = 4

[vars]
build = "build/vu3"
run = "default"

[files]
synth = "$build/runs/$run/results/asap7/vu/base/1_2_yosys.v"
odb = "$build/runs/$run/results/asap7/vu/base/6_final.odb"
gds = "$build/runs/$run/results/asap7/vu/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/vu/func.sdc"]

[[mode]]
name = "hostclk"
sdc = ["flow/vu/hostclk.sdc"]
