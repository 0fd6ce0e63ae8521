include = ["signoff/squilla_fmt_1k.limits.toml", "signoff/squilla_fmt.common.toml"]
design = "designs/squilla_fmt_1k.json"

[vars]
level = "squilla_fmt_1k"

# the partition's views, and its sign-off report at this grade
[[macro]]
name = "fmt_port"
lef = "build/fmt_port/fmt_port.lef"
gds = "build/fmt_port/6_final.gds"
report = "build/signoff/fmt_port/report.json"
lib = { slow = "build/fmt_port/fmt_port_slow.lib", typical = "build/fmt_port/fmt_port_typ.lib", fast = "build/fmt_port/fmt_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/squilla_fmt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/squilla_fmt_shift.sdc"]
