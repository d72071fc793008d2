# Command lines of synthesis, layout, simulation and equivalence. The rest of the build
# names these tools only through the variables and calls below.

SYNTH := gatesyn
PNR   := $(shell command -v laypnr)
SIM   := poppy
EQUIV := eqcheck

# Every run takes the same number of threads, so results repeat exactly.
THREADS ?= 8

# Folder of sign-off's SDC helper, which the constraints source
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call run-synth,TOP,SDC,OUT,FILES[,WORDS]): synthesis of one level into OUT
run-synth = $(SYNTH) tools/synth.tcl top $(1) sdc $(2) sdc_dir $(SIGNOFF_SDC_DIR) out $(3) \
	threads $(THREADS) files "$(4)" $(5) > $(3)/synth.log 2>&1

# $(call run-layout,CONFIG,WORK,TARGETS[,VARIABLES]): stages of the stock flow, with
# the place-and-route tool standing in for OpenROAD
run-layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) $(4) $(3)
