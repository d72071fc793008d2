# Sign-off of the top level with its eight hardened slices, at 850 MHz
include = ["signoff/atu_top.limits.toml", "signoff/common/atu_top.toml"]
design = "designs/atu_top.json"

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
report = "build/signoff/atu_slice/report.json"
lib = { slow = "build/atu_slice/atu_slice_slow.lib", typical = "build/atu_slice/atu_slice_typical.lib", fast = "build/atu_slice/atu_slice_fast.lib" }

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

# Release 1.2 power targets: 8% below release 1.1's 166.39 mW, and a drop on each rail that
# keeps 10% of the top's 1.5% share
[[goal]]
figure = "power_mw"
max = 153.0

[[goal]]
figure = "ir_drop_pct"
max = 1.35
