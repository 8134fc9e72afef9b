include = ["signoff/mccall_ifu.limits.toml", "signoff/mccall_ifu.shared.toml"]
name = "mccall_ifu_1000"
# The grade's copy of design.json with its own core period (make rule in the Makefile)
design = "build/grade_1000/design.json"

[files]
synth = "build/grade_1000/flow/1_synth.v"
def = "build/grade_1000/flow/final.def"
gds = "build/grade_1000/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# GOALS
# The 1.0 GHz grade keeps 5% of its period at the slow corner in every mode, as the
# 900 MHz part does. Its power ceiling is the 900 MHz part's 47.96 mW scaled to
# 1.0 GHz (53.3 mW), with room for sizing and threshold swaps.
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "port_skew_ns"
max = 0.025
