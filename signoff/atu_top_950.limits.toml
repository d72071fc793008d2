# atu_top at the 950 MHz speed grade: the top level with its eight slices, signed off at
# the faster core clock on the layout that ships at 850 MHz too
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 of its own cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.052           # crossings from clk to ring_clk, in every mode: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052              # 950 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, as at 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# The neighbours' budgets stay in nanoseconds: their clock-to-output and the wires across
# the cluster do not shrink with the clock
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.530]        # lane requests
output_ns = [0.0, 0.530]       # req_ready goes back over the same wires

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.590]       # load return to the register file

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lane_ops_per_cycle"
min = 7.95                     # eight per cycle when no two lanes share a bank

[[goal]]
figure = "bench_chain_cycles_per_group"
max = 3.0                      # one group per three cycles on a chain to one word

[[goal]]
figure = "bench_load_latency_cycles"
max = 8.0                      # a conflict-free load returns within eight cycles

[[goal]]
figure = "die_area_um2"
max = 124894                   # the outline of the 850 MHz grade, 534.762 x 233.55 um
