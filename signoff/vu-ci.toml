include = "signoff/vu-ci.limits.toml"
design = "flow/vu/design-ci.json"

[files]
synth = "build/vu/ci/results/asap7/vu/base/1_2_yosys.v"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/vu/func.sdc"]
vars = { VU_CORE_PERIOD = "1000", VU_HOST_PERIOD = "1500" }

[[mode]]
name = "hostclk"
sdc = ["flow/vu/hostclk.sdc"]
vars = { VU_CORE_PERIOD = "1000", VU_HOST_PERIOD = "1500" }
