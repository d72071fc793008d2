# Sign-off of the top's ECO revision at the 950 MHz speed grade, on the layout that ships
# at 850 MHz
include = ["signoff/atu_top_950.limits.toml", "signoff/common/atu_top.toml"]
design = "designs/atu_top_eco_950.json"

[files]
synth = "build/atu_top_eco/synth/atu_top.v"
def = "build/atu_top_eco/6_final.def"
gds = "build/atu_top_eco/6_final.gds"

# The ECO slice's views are written from its routed layout, one corner a session,
# and the slice counts with the sign-off report of its own grade and revision. Its LEF
# equals the base's, since the slice's pins are frozen.
[[macro]]
name = "atu_slice"
lef = "build/atu_slice_eco/atu_slice.lef"
gds = "build/atu_slice_eco/6_final.gds"
report = "build/signoff/atu_slice_eco_950/report.json"
lib = { slow = "build/atu_slice_eco/atu_slice_slow.lib", typical = "build/atu_slice_eco/atu_slice_typical.lib", fast = "build/atu_slice_eco/atu_slice_fast.lib" }

# The core clock's period is the grade's; both grades read the same constraints
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]
vars = { ATU_CLK_PERIOD_PS = "1052" }

# The revision is the base's routed layout with the patch's cells added. The
# base's DEF, with the ring station's arm flag, holds 43,012 placed cells of the top's own,
# not counting taps, fill and the slices, so 1% is 430.
[frozen]
start = "build/atu_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_arbiter.first_left*", "u_arbiter.slot_adds*", "u_arbiter.fresh_adds*", "u_arbiter.fresh_same*", "u_arbiter.new_start*", "u_arbiter.banks_seen*", "u_req_port.last_age*"]
reason = "a functional ECO changes the netlist and places only its new cells; the ports, their pins, the outline and the clock tree stay as the base has them. The credit patch's new flops (the first-add flags and add flags of both beat slots, the fresh-beat flags, the instruction start, the banks seen by the instruction and the last age) join existing clock leaves and scan chains, so the clock tree gains them as sinks"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 430
