# atu_slice at the 950 MHz speed grade: the same slice, hardened once and placed eight
# times, signed off at the faster core clock on the layout that ships at 850 MHz too
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.35   # the 1.2 mW a macro of the 850 MHz grade, scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052              # 950 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 10610                    # the outline of the 850 MHz grade, 121.68 x 87.188 um
