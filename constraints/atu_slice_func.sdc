# atu_slice in functional mode (ps, fF)

# The core clock's period in ps is the speed grade's: 1176 at 850 MHz, 1052 at 950 MHz.
# Both grades read this one file. Sign-off sets ATU_CLK_PERIOD_PS in each mode's vars, and
# make sets it for the layout flow and the own scripts; a reader that leaves it unset stops.
set core_period $::env(ATU_CLK_PERIOD_PS)

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan is off in this mode: scan_en is held low, which keeps every flop on its data input
# and lets each register file clock gate follow its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Requests from the top's crossbar register, which sits in the spine opposite the pin field.
# Its clock to output (about 60 ps), two buffers and 25 um of wire, plus up to 60 ps of clock
# offset between the levels, fit in 350 ps (30% of the period at 850 MHz, 33% at 950 MHz).
set_input_delay {*}$core -max 350 [get_ports sreq_*]
set_input_delay {*}$core -min 0 [get_ports sreq_*]

# Core reset from the top's one reset flop in the middle of the spine. Its net runs up to
# about 210 um to the farthest slice, so the top takes half the period and the slice keeps
# the other half for its own reset tree.
set_input_delay {*}$core -max 590 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Load return to the top's return register in the spine, the mirror of the request path
set_output_delay {*}$core -max 350 [get_ports sret_*]
set_output_delay {*}$core -min 0 [get_ports sret_*]

# Scan chain ends, joined to the top's chains in the spine
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
