include = ["signoff/gusty_ceq.limits.toml", "signoff/gusty_ceq_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# release 3.0's goals, with release 2.0's and 2.1's worst slack kept
# The power goal replaces release 3.0's 147.9 mW. The layout is closed at 7.5 ns, and the cells that the grade
# adds (retiming registers, stronger clock leaves, skew buffers) draw power at 120 MHz too, so the goal is release
# 3.0's measured 146.69 mW plus 2%.
[[goal]]
figure = "power_mw"
max = 149.6

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.608

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.608

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 0.608

[[goal]]
figure = "hold_slack_ns"
min = 0.089
