# Equivalence of the slice's placed netlist with its RTL. The checker refuses paths
# through a link and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below.

EQUIV_SLICE := $(abspath $(shell readlink -f build))/equiv/atu_slice
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
EQUIV_JOB_LIBS = $(shell echo $(EQUIV_LIBS) | sed "s/[^ ]*/'&'/g" | tr ' ' ',')

.PHONY: equiv-slice

equiv-slice: $(SLICE_BUILD)/3_place.def
	rm -rf $(EQUIV_SLICE)
	mkdir -p $(EQUIV_SLICE)/in
	DATABASE=$(abspath $(SLICE_RESULTS)/3_place.odb) NETLIST=$(EQUIV_SLICE)/in/placed_full.v \
	  $(PNR) -exit -no_splash flow/common/write_netlist.tcl > $(EQUIV_SLICE)/netlist.log 2>&1
	$(PYTHON) scripts/strip_ports.py $(EQUIV_SLICE)/in/placed_full.v --remove scan_out -o $(EQUIV_SLICE)/in/placed.v
	$(SYNTH) ref --top atu_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_SLICE)/in/ref.v $(SLICE_SOURCES) > $(EQUIV_SLICE)/ref.log 2>&1
	cp -r $(SLICE_SYNTH)/stages $(EQUIV_SLICE)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: atu_slice" \
	  "verilog_design2_top: atu_slice" \
	  "liberty_files: [$(EQUIV_JOB_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_SLICE)/job.yaml
	cd $(EQUIV_SLICE) && $(EQUIV) --config job.yaml
