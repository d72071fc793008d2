# Sign-off of the slice at the 950 MHz speed grade, on the layout that ships at 850 MHz
include = ["signoff/atu_slice_950.limits.toml", "signoff/common/atu_slice.toml"]
design = "designs/atu_slice_950.json"

[files]
synth = "build/atu_slice/synth/atu_slice.v"
def = "build/atu_slice/6_final.def"
gds = "build/atu_slice/6_final.gds"

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

