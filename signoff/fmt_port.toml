include = ["signoff/fmt_port.limits.toml", "signoff/fmt_port.common.toml"]
design = "designs/fmt_port.json"

[[mode]]
name = "func"
sdc = ["constraints/fmt_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmt_port_shift.sdc"]
