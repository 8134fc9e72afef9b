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

# The power check gives each memory the specification's figure, which holds at
# the 900 MHz part's 1.111 ns. With the memories scaled to clk's period the
# workload must stay under the same ceiling. macro_power_mw also holds the
# switching of the nets that the memories drive, measured at the grade's clock,
# and the formula scales that share a second time (about 0.02 mW).
[[goal]]
figure = "power_scaled_memories_mw"
value = "power_mw + macro_power_mw * (1.111 / period_clk_ns - 1)"
max = 54.0
