include = ["signoff/gusty_ceq_133.limits.toml", "signoff/gusty_ceq_layout.toml"]
design = "design_133.json"

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_133.sdc"]

# goals of the 133 MHz grade
[[goal]]
figure = "power_mw"
max = 166.2

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.050

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.050

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.089
