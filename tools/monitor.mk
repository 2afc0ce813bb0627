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

# BAD MONITOR RTL
# Each case patches a copy of release 1.5's patched RTL with a deliberate
# fault (tests/cases/monitor) and runs the patched bench's run that must
# catch it in the project's simulator: MONITOR read one cycle late
# (registers), MONITOR kept through a core reset (reset_core), and the
# charge bit changed by MONITOR either way (storm).
MONITOR_BAD_CASES := monitor_read_late:registers monitor_kept_in_reset:reset_core \
  charge_off_when_monitored:storm charge_when_monitored:storm

.PHONY: monitor-bench-bad
monitor-bench-bad: $(MONITOR_DESIGN)
	status=0; \
	for case in $(MONITOR_BAD_CASES); do \
	  name=$${case%%:*}; run=$${case#*:}; dir=$(MONITOR_BUILD)/bad/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(MONITOR_BUILD)/rtl $$dir/rtl; \
	  patch -s --batch -d $$dir/rtl -p2 < tests/cases/monitor/$$name.patch || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  $(POPPY) sim --top $(BENCH_TOP) --seed 1 --timescale $(BENCH_TIMESCALE) -v $(KIT_SEQ_MODEL) \
	      $(patsubst $(MONITOR_BUILD)/rtl/%,$$dir/rtl/%,$(MONITOR_RTL_FILES)) $(MONITOR_BENCH_FILES) \
	      +test=$$run +period_ns=$(CLOCK_PERIOD_NS) > $$dir/bench.log 2>&1 && result=0 || result=$$?; \
	  grep -m 1 '^ERROR' $$dir/bench.log || true; \
	  if [ $$result -ne 0 ] && tail -n 1 $$dir/bench.log | grep -qx 'BENCH FAIL'; then \
	    echo "bad RTL $$name: $$run failed as it must"; \
	  else \
	    echo "bad RTL $$name: $$run passed or failed for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status
