# Leaves 0 and 2, and 1 and 3, can trade places in the quad tree without changing its sum, for
# every pattern of present leaves and every operand. This covers an inverted leaf bit 1 at a
# slice's input register. The sum is compared from the fifth cycle on, when neither tree holds
# anything of its unknown start. The signed-zero revision comes from make eco-src. Run from the
# repository root: yosys -s tests/formal/quad_swap.ys

# Base revision
read_slang rtl/common/atu_fp_pkg.sv rtl/common/atu_fp_add.sv rtl/slice/atu_quad_tree.sv tests/formal/quad_swap.sv --top quad_swap
hierarchy -top quad_swap
proc
flatten
opt -full
sat -seq 5 -prove-skip 4 -prove differ 0 -verify -show-inputs

# Signed-zero revision
design -reset
read_slang build/eco/src/rtl/common/atu_fp_pkg.sv build/eco/src/rtl/common/atu_fp_add.sv build/eco/src/rtl/slice/atu_quad_tree.sv tests/formal/quad_swap.sv --top quad_swap
hierarchy -top quad_swap
proc
flatten
opt -full
sat -seq 5 -prove-skip 4 -prove differ 0 -verify -show-inputs
