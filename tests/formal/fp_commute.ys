# The adder's sum does not depend on the order of its operands, for every pair of
# inputs. Run from the repository root: yosys -s tests/formal/fp_commute.ys
read_slang rtl/common/atu_fp_pkg.sv tests/formal/fp_commute.sv --top fp_commute
hierarchy -top fp_commute
proc
flatten
opt -full
sat -prove differ 0 -verify -show-inputs
