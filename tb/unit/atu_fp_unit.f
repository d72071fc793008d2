rtl/common/atu_fp_pkg.sv
rtl/common/atu_fp_add.sv
rtl/slice/atu_accumulate.sv
tb/unit/atu_fp_unit_tb.sv
