# Sign-off of the slice, hardened once and placed eight times in the top, at 850 MHz
include = ["signoff/atu_slice.limits.toml", "signoff/common/atu_slice.toml"]
design = "designs/atu_slice.json"

[files]
synth = "build/atu_slice/synth/atu_slice.v"
def = "build/atu_slice/6_final.def"
gds = "build/atu_slice/6_final.gds"

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

# Release 1.2 power targets: 8% below release 1.1's 19.35 mW, and a drop on each rail that
# keeps 10% of the slice's 0.5% share
[[goal]]
figure = "power_mw"
max = 17.8

[[goal]]
figure = "ir_drop_pct"
max = 0.45
