# Sign-off of the slice's ECO revision at the 950 MHz speed grade, on the layout that ships
# at 850 MHz
include = ["signoff/atu_slice_950.limits.toml", "signoff/common/atu_slice.toml"]
design = "designs/atu_slice_eco_950.json"

[files]
synth = "build/atu_slice_eco/synth/atu_slice.v"
def = "build/atu_slice_eco/6_final.def"
gds = "build/atu_slice_eco/6_final.gds"

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_slice_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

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
