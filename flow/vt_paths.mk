# SLVT cells of a routed slice by unit, kind and path: the worst setup path at SS through
# each cell, read from the database VT_DB with the extraction of a sign-off run on it (VT_RUN,
# its --out folder) at the core period VT_PERIOD_PS, and each cell's leakage from that run's
# power report. The placed and clock-tree DEFs of the layout folder VT_LAYOUT show at which
# stage each cell became SLVT. The inputs are copied to VT_OUT first, which is the only
# folder written.

VT_PERIOD_PS ?= 1176
VT_NAME      ?= run
VT_OUT       ?= build/vt/$(VT_NAME)

.PHONY: vt-paths vt-compare

vt-paths:
	test -n "$(VT_RUN)" -a -f "$(VT_DB)" -a -f "$(VT_LAYOUT)/4_cts.def" || \
	  { echo "give VT_RUN (a sign-off folder), VT_DB (a routed database) and VT_LAYOUT (its layout folder)"; exit 1; }
	test -f $(VT_RUN)/parasitics/SS.spef -a -f $(VT_RUN)/power/instances.tsv || \
	  { echo "no SS extraction or power report in $(VT_RUN)"; exit 1; }
	rm -rf $(VT_OUT) && mkdir -p $(VT_OUT)
	cp $(VT_DB) $(VT_OUT)/atu_slice.odb
	cp $(VT_RUN)/parasitics/SS.spef $(VT_RUN)/power/instances.tsv $(VT_OUT)/
	cp $(VT_LAYOUT)/3_place.def $(VT_OUT)/place.def
	cp $(VT_LAYOUT)/4_cts.def $(VT_OUT)/cts.def
	ATU_CLK_PERIOD_PS=$(VT_PERIOD_PS) CORNER=SS LIBERTY="$(call kit-libs,SS) $(REGFILE_LIB)" \
	  DATABASE=$(VT_OUT)/atu_slice.odb SPEF=$(VT_OUT)/SS.spef SDC_FILE=constraints/atu_slice_func.sdc \
	  REPORT=$(VT_OUT)/paths.tsv $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/vt_paths.tcl \
	  > $(VT_OUT)/paths.log 2>&1 || { tail -n 5 $(VT_OUT)/paths.log; exit 1; }
	tail -n 2 $(VT_OUT)/paths.log

# Both releases' slices side by side, VT_RUNS being NAME=FOLDER pairs of vt-paths outputs
VT_RUNS ?= release_1_1b=build/vt/release_1_1b release_1_2=build/vt/release_1_2

vt-compare:
	python3 scripts/vt_cells.py $(VT_RUNS)
