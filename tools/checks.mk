# Simulator command line of the project's layout checks (flow/checks.mk)

# $(call run-scan-sim,FILELIST,THREADS): the scan shift bench, four-state from X. The cell
# models and the netlists carry no timescale, so it is given here.
run-scan-sim = $(SIM) sim --timescale 1ns/1ps -f $(1) --top scan_shift_tb \
	--threads $(2) --build-threads $(2)

# $(call run-reset-x,FILELIST): the four-state check of control outputs after reset
run-reset-x = $(SIM) sim -f $(1) --top atu_reset_x_tb $(2)
