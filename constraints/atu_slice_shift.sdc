# atu_slice in scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan shift: scan_en is held high, which puts every flop on its scan input and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets at the ports are those of the functional mode: the logic outside is the same
# and does not get slower with the clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Requests from the top's crossbar register
set_input_delay {*}$core -max 350 [get_ports sreq_*]
set_input_delay {*}$core -min 0 [get_ports sreq_*]

# Core reset from the top's reset flop
set_input_delay {*}$core -max 590 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Load return to the top's return register
set_output_delay {*}$core -max 350 [get_ports sret_*]
set_output_delay {*}$core -min 0 [get_ports sret_*]

# Scan chain ends
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
