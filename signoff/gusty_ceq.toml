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

# release 3.0's goals: release 2.1's peak-window power plus 1.0 mW for the observe logic, and release 2.0's and
# 2.1's worst slack kept
[[goal]]
figure = "power_mw"
max = 147.9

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
