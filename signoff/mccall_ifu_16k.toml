include = ["signoff/mccall_ifu_16k.limits.toml", "signoff/mccall_ifu_16k.shared.toml"]
name = "mccall_ifu_16k"
design = "design_16k.json"

[files]
synth = "build/part_16k/flow/1_synth.v"
def = "build/part_16k/flow/final.def"
gds = "build/part_16k/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1111" }
