# Sign-off of the top level with its eight hardened slices at the 950 MHz speed grade, on
# the layout that ships at 850 MHz
include = ["signoff/atu_top_950.limits.toml", "signoff/common/atu_top.toml"]
design = "designs/atu_top_950.json"

[files]
synth = "build/atu_top/synth/atu_top.v"
def = "build/atu_top/6_final.def"
gds = "build/atu_top/6_final.gds"

# The slice's views are written from its routed layout, one corner a session. The top counts
# the slice at the power of the sign-off report of its own grade and revision.
[[macro]]
name = "atu_slice"
lef = "build/atu_slice/atu_slice.lef"
gds = "build/atu_slice/6_final.gds"
report = "build/signoff/atu_slice_950/report.json"
lib = { slow = "build/atu_slice/atu_slice_slow.lib", typical = "build/atu_slice/atu_slice_typical.lib", fast = "build/atu_slice/atu_slice_fast.lib" }

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

