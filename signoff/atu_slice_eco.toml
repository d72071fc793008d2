# Sign-off of the slice's ECO revision at 850 MHz: the signed-zero patch made on the routed base
include = ["signoff/atu_slice.limits.toml", "signoff/common/atu_slice.toml"]
design = "designs/atu_slice_eco.json"

[files]
synth = "build/atu_slice_eco/synth/atu_slice.v"
def = "build/atu_slice_eco/6_final.def"
gds = "build/atu_slice_eco/6_final.gds"

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1176" }

# The revision is the base's routed layout with the patch's cells added. The base's DEF
# of release 1.3 holds 20,842 placed cells, not counting taps, fill and the register files,
# so 1% is 208.
[frozen]
start = "build/atu_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO changes the netlist and places only its new cells; the ports, their pins, the outline and the clock tree stay as the base has them"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 208

# Release 1.2 power targets: 8% below release 1.1's 19.35 mW, and a drop on each rail that
# keeps 10% of the slice's 0.5% share
[[goal]]
figure = "power_mw"
max = 17.8

[[goal]]
figure = "ir_drop_pct"
max = 0.45
