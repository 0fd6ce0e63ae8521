include = ["signoff/fmt_port-125.limits.toml", "signoff/fmt_port.common.toml"]
design = "designs/fmt_port-125.json"

# the functional constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/fmt_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmt_port_shift.sdc"]
