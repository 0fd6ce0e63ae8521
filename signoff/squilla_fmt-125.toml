include = ["signoff/squilla_fmt-125.limits.toml", "signoff/squilla_fmt.common.toml"]
design = "designs/squilla_fmt-125.json"

[vars]
level = "squilla_fmt"

# the partition's views, and its sign-off report at this grade
[[macro]]
name = "fmt_port"
lef = "build/fmt_port/fmt_port.lef"
gds = "build/fmt_port/6_final.gds"
report = "build/signoff/fmt_port-125/report.json"
lib = { slow = "build/fmt_port/fmt_port_slow.lib", typical = "build/fmt_port/fmt_port_typ.lib", fast = "build/fmt_port/fmt_port_fast.lib" }

# the functional constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/squilla_fmt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/squilla_fmt_shift.sdc"]
