# PATCH PATHS
# The worst setup path at SS and hold path at FF through every output of a
# used spare, with the slew and fanout there, in both modes, on a patched
# database and its SPEF: a table for the release record that fails on a
# negative slack.
PATCH_ODB ?=
PATCH_SPEF ?=
PATCH_TABLE ?= eco/monitor_patch.csv
PATCH_DIR ?= $(BUILD)/patch_paths

.PHONY: patch-paths
patch-paths:
	@test -f "$(PATCH_ODB)" -a -f "$(PATCH_SPEF)" || { echo "patch-paths needs PATCH_ODB=<patched database> PATCH_SPEF=<its SPEF>"; exit 1; }
	mkdir -p $(PATCH_DIR)
	status=0; \
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
	    for corner in SS FF; do \
	        $(call clock_libs,$$corner); \
	        name=$(PATCH_DIR)/$${mode}_$$corner; \
	        rm -f $$name.txt; \
	        PATCH_CORNER=$$corner PATCH_MODE=$$mode PATCH_LIBS="$$libs" PATCH_ODB=$(PATCH_ODB) PATCH_SDC=$$sdc \
	            PATCH_SPEF=$(PATCH_SPEF) PATCH_PLATFORM=$(PLATFORM_DIR) PATCH_TABLE=$(PATCH_TABLE) PATCH_OUT=$$name.txt \
	            $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/patch_paths.tcl > $$name.log 2>&1 || status=1; \
	        grep '^FAIL' $$name.log || true; \
	        sed -n '/^Patch paths at/p' $$name.log; \
	        tail -n 1 $$name.log | grep -qx 'patch paths: PASS' || { tail -n 5 $$name.log; status=1; }; \
	        test -f $$name.txt && cat $$name.txt; \
	    done; \
	done; \
	exit $$status
