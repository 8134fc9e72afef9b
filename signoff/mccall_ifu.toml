include = ["signoff/mccall_ifu.limits.toml", "signoff/mccall_ifu.shared.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# POWER GOAL
# Release 1.1 gates the enable registers: 2 mW below release 1.0's 50.06 mW on the workload.
[[goal]]
figure = "power_mw"
max = 48.0

# SETUP MARGIN AND PORT SKEW
# Release 1.4 holds 5% of the period at the slow corner in every mode, and
# keeps the port registers 5 ps inside the specification's 30 ps target.
[[goal]]
figure = "setup_slack_ns"
min = 0.055

[[goal]]
figure = "port_skew_ns"
max = 0.025
