# atu_slice: the slice partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 10610                    # outline at RTL freeze, 121.68 x 87.188 um, from 46% starting utilization at 1.4:1
