# BENCH MATRIX
# The twelve bench runs of the design file at each clock point of the
# matrix, with BENCH_JOBS runs at once and one simulator thread each. A point is
# NAME=PERIOD:PHASE:DRIFT (ns, ns, ppm). Logs go to
# $(BENCH_MATRIX_DIR)/SIDE/POINT/RUN.log and the summary to summary.txt there.
BENCH_JOBS ?= $(THREADS)
BENCH_RUN_TIMEOUT ?= 900
BENCH_MATRIX_DIR ?= $(BUILD)/bench_matrix
BENCH_MATRIX_POINTS ?= 1.0ns_phase2.3=1.0:2.3:0 1.0ns_phase1.1=1.0:1.1:0 1.0ns_phase2.7=1.0:2.7:0 \
  0.833ns_phase0.3=0.833:0.3:0 0.833ns_phase1.45=0.833:1.45:0 0.833ns_phase3.1=0.833:3.1:0 \
  1.25ns_phase0.3=1.25:0.3:0 1.25ns_phase2.2=1.25:2.2:0 \
  0.9ns_phase0.6_drift150=0.9:0.6:150 1.0ns_phase2.3_drift100=1.0:2.3:100
# The CI points are every point off the ratio of four but 0.833 ns at phase
# 0.3. Their 60 runs took 321 s of run time (55 s on 6 jobs), the full
# matrix 770 s, and the refill run is the longest at 13 to 22 s. Each run
# keeps about 1.6 cores busy, so 8 cores take 5 jobs.
BENCH_MATRIX_CI_POINTS ?= 0.833ns_phase1.45=0.833:1.45:0 0.833ns_phase3.1=0.833:3.1:0 \
  1.25ns_phase0.3=1.25:0.3:0 1.25ns_phase2.2=1.25:2.2:0 \
  0.9ns_phase0.6_drift150=0.9:0.6:150

bench_sim = $(POPPY) sim --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1 --timescale $(BENCH_TIMESCALE) \
  $(addprefix -I ,$(RTL_INCLUDES)) -v $(KIT_SEQ_MODEL) $(1)
point_name = $(firstword $(subst =, ,$(1)))
point_value = $(word $(2),$(subst :, ,$(lastword $(subst =, ,$(1)))))
bench_point = --point '$(call point_name,$(1))=+period_ns=$(call point_value,$(1),1) \
  +phase_ns=$(call point_value,$(1),2) +drift_ppm=$(call point_value,$(1),3)'
bench_matrix = $(PYTHON) scripts/bench_matrix.py --design $(DESIGN_FILE) --jobs $(BENCH_JOBS) --timeout $(BENCH_RUN_TIMEOUT) \
  --side 'rtl=$(call bench_sim,$(RTL_FILES) $(BENCH_FILES))' \
  $(foreach point,$(1),$(call bench_point,$(point))) \
  --out $(2) --table $(2)/summary.txt

.PHONY: bench-matrix bench-matrix-ci
bench-matrix:
	rm -rf $(BENCH_MATRIX_DIR)
	mkdir -p $(BENCH_MATRIX_DIR)
	$(call bench_matrix,$(BENCH_MATRIX_POINTS),$(BENCH_MATRIX_DIR))

bench-matrix-ci:
	rm -rf $(BENCH_MATRIX_DIR)_ci
	mkdir -p $(BENCH_MATRIX_DIR)_ci
	$(call bench_matrix,$(BENCH_MATRIX_CI_POINTS),$(BENCH_MATRIX_DIR)_ci)

# BAD BENCH INPUTS
# Each case patches a copy of the RTL or the bench (tests/cases/bench) and
# names the runs that must pass on it and the run that must fail, with the
# message the failure must show:
#   ack_late            reg_ack and reg_rdata one reg_clk cycle late, caught by
#                       the transaction window check of the register port
#   no_recalibration    the decode delay counted once at the calibration, as
#                       the release 1.5 bench did, which misses a distance at
#                       0.833 ns
#   ack_drop_late       the core's acknowledge level cleared one clk cycle late,
#                       which every run at 1.0 ns passes and runs at 1.25 ns
#                       fail. The late clear still comes before the next rising
#                       reg_clk edge while four clk cycles fit in one reg_clk
#                       cycle, so no period up to 1.0 ns shows it, with or
#                       without drift.
BENCH_BAD_DIR ?= $(BUILD)/bench_bad
BENCH_BAD_CASES := ack_late no_recalibration ack_drop_late
BENCH_BAD_ack_late := rtl
BENCH_BAD_ack_late_PASS :=
BENCH_BAD_ack_late_FAIL := +test=registers,+port_exact=0,+period_ns=1.0,+phase_ns=2.3
BENCH_BAD_ack_late_MESSAGE := outside its window
BENCH_BAD_no_recalibration := tb
BENCH_BAD_no_recalibration_PASS :=
BENCH_BAD_no_recalibration_FAIL := +test=bypass,+period_ns=0.833,+phase_ns=0.3
BENCH_BAD_no_recalibration_MESSAGE := distance -\?[0-9]* never hit
BENCH_BAD_ack_drop_late := rtl
BENCH_BAD_ack_drop_late_PASS := 1.0ns_phase2.3=1.0:2.3:0
BENCH_BAD_ack_drop_late_FAIL := +test=registers,+period_ns=1.25,+phase_ns=2.2 \
  +test=registers,+period_ns=1.25,+phase_ns=0.3
BENCH_BAD_ack_drop_late_MESSAGE := reg_ack expected\|outside its window

bench_bad_rtl = $(patsubst rtl/%,$(BENCH_BAD_DIR)/$(1)/rtl/%,$(RTL_FILES)) $(BENCH_FILES)
bench_bad_tb = $(RTL_FILES) $(patsubst tb/%,$(BENCH_BAD_DIR)/$(1)/tb/%,$(BENCH_FILES))

.PHONY: bench-bad $(addprefix bench-bad-,$(BENCH_BAD_CASES))
bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_CASES))

$(addprefix bench-bad-,$(BENCH_BAD_CASES)): bench-bad-%:
	rm -rf $(BENCH_BAD_DIR)/$*
	mkdir -p $(BENCH_BAD_DIR)/$*
	cp -r $(BENCH_BAD_$*) $(BENCH_BAD_DIR)/$*/$(BENCH_BAD_$*)
	patch -s --batch -d $(BENCH_BAD_DIR)/$*/$(BENCH_BAD_$*) -p2 < tests/cases/bench/$*.patch \
	  || { echo "$*: patch does not apply"; exit 1; }
	$(if $(BENCH_BAD_$*_PASS),$(PYTHON) scripts/bench_matrix.py --design $(DESIGN_FILE) --jobs $(BENCH_JOBS) \
	  --timeout $(BENCH_RUN_TIMEOUT) --side '$*=$(call bench_sim,$(call bench_bad_$(BENCH_BAD_$*),$*))' \
	  $(foreach point,$(BENCH_BAD_$*_PASS),$(call bench_point,$(point))) \
	  --out $(BENCH_BAD_DIR)/$*/pass --table $(BENCH_BAD_DIR)/$*/pass/summary.txt \
	  || { echo "$*: a run that must pass failed"; exit 1; })
	status=0; \
	for run in $(BENCH_BAD_$*_FAIL); do \
	  plusargs=$${run//,/ }; log=$(BENCH_BAD_DIR)/$*/fail_$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	  $(call bench_sim,$(call bench_bad_$(BENCH_BAD_$*),$*)) $$plusargs < /dev/null > $$log 2>&1 \
	    && result=0 || result=$$?; \
	  grep -m 1 '^ERROR' $$log || true; grep -m 1 '$(BENCH_BAD_$*_MESSAGE)' $$log || true; \
	  if [ $$result -ne 0 ] && tail -n 1 $$log | grep -qx 'BENCH FAIL' && grep -q '$(BENCH_BAD_$*_MESSAGE)' $$log; then \
	    echo "$*: $$plusargs failed as it must"; \
	  else \
	    echo "$*: $$plusargs passed or failed without '$(BENCH_BAD_$*_MESSAGE)'"; status=1; \
	  fi; \
	done; \
	exit $$status

# FAULTY MONITOR COPIES
# Each case patches a copy of the RTL with a deliberate fault in MONITOR
# (tests/cases/monitor) and runs the bench run that must catch it: MONITOR
# read one cycle late (registers), MONITOR kept through a core reset
# (reset_core), and the charge bit changed by MONITOR either way (storm).
MONITOR_BAD_DIR ?= $(BUILD)/monitor_bad
MONITOR_BAD_CASES := monitor_read_late:registers monitor_kept_in_reset:reset_core \
  charge_off_when_monitored:storm charge_when_monitored:storm

.PHONY: monitor-bad
monitor-bad:
	status=0; \
	for case in $(MONITOR_BAD_CASES); do \
	  name=$${case%%:*}; run=$${case#*:}; dir=$(MONITOR_BAD_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s --batch -d $$dir -p1 < tests/cases/monitor/$$name.patch || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  $(POPPY) sim --top $(BENCH_TOP) --seed 1 --timescale $(BENCH_TIMESCALE) -v $(KIT_SEQ_MODEL) \
	      $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) \
	      +test=$$run +period_ns=$(CLOCK_PERIOD_NS) > $$dir/bench.log 2>&1 && result=0 || result=$$?; \
	  grep -m 1 '^ERROR' $$dir/bench.log || true; \
	  if [ $$result -ne 0 ] && tail -n 1 $$dir/bench.log | grep -qx 'BENCH FAIL'; then \
	    echo "bad RTL $$name: $$run failed as it must"; \
	  else \
	    echo "bad RTL $$name: $$run passed or failed for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status
