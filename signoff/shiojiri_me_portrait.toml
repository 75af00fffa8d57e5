include = ["signoff/shiojiri_me_portrait.limits.toml", "signoff/implementation.toml"]
design = "design_1120.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# workload power after the SRAM and register clock gates of release 2.1
[[goal]]
figure = "power_mw"
max = 76

[files]
synth = "build/flow/synth/shiojiri_me.v"
def = "build/portrait/final/shiojiri_me.def"
gds = "build/portrait/final/shiojiri_me.gds"
