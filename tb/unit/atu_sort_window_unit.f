rtl/common/atu_pkg.sv
rtl/common/atu_clock_gate.sv
rtl/slice/atu_sort_window.sv
tb/unit/atu_sort_window_unit_tb.sv
