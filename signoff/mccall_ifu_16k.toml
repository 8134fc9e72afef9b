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

# GOALS
# Outline fixed at the 16 KB part's RTL freeze: 53% utilization of the L gives a
# 206.928 x 207.360 um bounding box
[[goal]]
figure = "die_area_um2"
max = 42909
