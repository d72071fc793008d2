# Failing paths by unit and cause: every setup endpoint at SS below PATH_SLACK_PS of slack,
# read from the routed database PATH_DB of LEVEL with the extraction of a sign-off run on it
# (PATH_RUN, its --out folder) at the core period PATH_PERIOD_PS, then grouped by
# scripts/path_groups.py. The top reads its slices by PATH_SLICE_LIB.

PATH_SLACK_PS  ?= 0
PATH_PERIOD_PS ?= 1052

.PHONY: path-table

path-table:
	test -n "$(PATH_RUN)" -a -n "$(LEVEL)" || { echo "give PATH_RUN (a sign-off folder) and LEVEL"; exit 1; }
	test -f "$(PATH_DB)" -a -f $(PATH_RUN)/parasitics/SS.spef || \
	  { echo "no database $(PATH_DB) or no SS extraction in $(PATH_RUN)"; exit 1; }
	ATU_CLK_PERIOD_PS=$(PATH_PERIOD_PS) CORNER=SS SLACK_BELOW_PS=$(PATH_SLACK_PS) \
	  LIBERTY="$(call kit-libs,SS) $(REGFILE_LIB) $(if $(filter atu_top,$(LEVEL)),$(PATH_SLICE_LIB))" \
	  DATABASE=$(PATH_DB) SPEF=$(PATH_RUN)/parasitics/SS.spef \
	  SDC_FILE=constraints/$(LEVEL)_func.sdc REPORT=$(PATH_RUN)/path_table.tsv \
	  $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/path_table.tcl > $(PATH_RUN)/path_table.log 2>&1 || \
	  { tail -n 5 $(PATH_RUN)/path_table.log; exit 1; }
	tail -n 1 $(PATH_RUN)/path_table.log
	python3 scripts/path_groups.py $(PATH_RUN)/path_table.tsv
