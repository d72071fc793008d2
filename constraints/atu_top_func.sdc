# atu_top in functional mode (ps, fF)

# The core clock's period in ps is the speed grade's: 1176 at 850 MHz, 1052 at 950 MHz.
# Both grades read this one file. Sign-off sets ATU_CLK_PERIOD_PS in each mode's vars, and
# make sets it for the layout flow and the own scripts; a reader that leaves it unset stops.
set core_period $::env(ATU_CLK_PERIOD_PS)

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode: scan_en is held low, which keeps every flop on its data input
# and lets each clock gate follow its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Lane requests from the load-store pipeline
set_input_delay {*}$core -max 530 [get_ports {req_valid* req_data* req_addr* req_op* req_lane* req_age*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_data* req_addr* req_op* req_lane* req_age*}]
set_output_delay {*}$core -max 530 [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]

# Load return to the register file
set_output_delay {*}$core -max 590 [get_ports ret_*]
set_output_delay {*}$core -min 0 [get_ports ret_*]

# Core reset from the cluster's reset controller, timed like the lane requests
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Register ring and its reset
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains: 0 to 7 run through the slices on clk, 8 holds the ring flops on ring_clk
set_input_delay {*}$core -max 530 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 530 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# clk and ring_clk are asynchronous, and every crossing runs from clk to ring_clk: the
# counter snapshot with its toggle, the arm flag and the registered core reset. Each ends
# in a two-flop synchronizer or is held data that the synchronized toggle qualifies, so
# its delay only needs to stay within one core period, and hold between the clocks has no
# meaning. The arm flag falls two core cycles before a core reset can clear the toggle, and
# with both delays inside one core period it still reaches the ring side first.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked across the asynchronous crossings bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
