# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
THREADS ?= 4
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))
AUDIT = $(PYTHON) scripts/audit_netlist.py --router $(LAYPNR) --approved $(APPROVED_CELLS)

# LAYOUT HOOKS
# laypnr's own options and steps, which the layout scripts in flow/ pick up
# through these variables. The tree builder gets a skew bound, since it
# otherwise spends skew on timing, and aims at 50 ps on the register clock
# pins. Aimed at the SDC's 60 ps, its upper nets read up to 65 ps at SS once
# routed and extracted, against the 55 ps that the release allows them.
export SC_CTS_OPTIONS = -max_skew 40 -max_slew 50
export SC_CLOCK_TREE_TCL = $(abspath tools/clock_tree.tcl)
export SC_EXTRACTION_TCL = $(abspath tools/extraction.tcl)

BUILD ?= build
PROFILES ?= 8

# DESIGN
DESIGN_FILE ?= design.json
design_list = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_FILE)')); print(' '.join($(1)))")
TOP := $(call design_list,[d['top']])
RTL_FILES := $(call design_list,d['files'])
RTL_INCLUDES := $(call design_list,d['inc'])
BENCH_TOP := $(call design_list,[d['bench']['top']])
BENCH_FILES := $(call design_list,d['bench']['files'])
CLOCK_PERIOD_NS := $(call design_list,[str(d['clocks'][0]['period_ns'])])
BENCH_TIMESCALE := $(call design_list,[d['bench'].get('timescale') or '1ns/1ps'])
FUNC_SDC ?= constraints/saurashtra_sc_func.sdc
SHIFT_SDC := constraints/saurashtra_sc_shift.sdc

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# REDUCED LIBRARY
LIB_DIR := $(BUILD)/lib
-include $(LIB_DIR)/lib.mk

.PHONY: lib
lib: $(LIB_DIR)/lib.mk

$(LIB_DIR)/lib.mk: scripts/reduce_library.py
	$(PYTHON) scripts/reduce_library.py --jobs $(THREADS) --out $(LIB_DIR)

# SYNTHESIS
# Vt flavours for synthesis. gatesyn picks each cell by cost from all libraries it reads, so
# their order does not matter, and the flops came out RVT in every mix (RVT must be read:
# the RTL instantiates the RVT clock gate). On the RTL at PROFILES=16, RVT+LVT met the 1 ns
# estimate with 2 ps to spare at 1.2% more area than with SLVT added (4 ps, 6.9% SLVT) and
# 45% of its leakage at SS. SLVT is left to timing repair in layout, where LIB_SS offers it
# and the 35% cap leaves room (Tools, Synthesis).
SYNTH_VT ?= RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach file,$(LIB_SS),$(if $(findstring _$(vt)_SS_,$(file)),$(file))))
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/saurashtra_sc.v
SYNTH_STAGES := $(SYNTH_DIR)/stages

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(LIB_DIR)/lib.mk
	rm -rf $(SYNTH_STAGES) $(SYNTH_DIR)/unchecked.v
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_PARAMETERS="PROFILES=$(PROFILES)" SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(SYNTH_STAGES) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$(SYNTH_DIR)/unchecked.v \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'SDC-0|FLOW-04|PROOF-001' $(SYNTH_DIR)/synth.log || true
	$(AUDIT) --report $(SYNTH_DIR)/audit.txt $(SYNTH_DIR)/unchecked.v
	mv $(SYNTH_DIR)/unchecked.v $@

# EQUIVALENCE
# The netlist side reads every approved flavour, since timing repair in layout
# may place SLVT cells that synthesis did not use.
# eqcheck refuses links and inputs in its own folder: it runs in the real folder, inputs one below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_STAGES)
EQ_DIR := $(BUILD)/equivalence
EQ_WALL_S ?= 3600
EQ_CLOCKS := clk reg_clk

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	$(GATESYN) ref --top $(TOP) -G PROFILES=$(PROFILES) $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $(RTL_FILES) \
	    > $(EQ_DIR)/reference.log 2>&1 || { tail -n 30 $(EQ_DIR)/reference.log; exit 1; }
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    text, ports = re.subn(r'\boutput\s+(wire\s+)?\[15:0\]\s+scan_out\b', 'wire [15:0] scan_out', text); \
	    text, names = re.subn(r'(\bmodule\s+$(TOP)\s*\([^;]*?),\s*scan_out\b', r'\1', text); \
	    sys.exit('scan_out port not found in ' + sys.argv[1]) if ports != 1 or names != 1 else None; \
	    open(sys.argv[2], 'w').write(text)" $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(LIB_SS) $(MACRO_LIBS),'$(file)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	status=0; cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -n 20 run.log; exit $$status

comma := ,

# MUTANT PROOFS
# Each case applies one patch to a copy of the RTL and compares the patched
# module, synthesised, with the reference of the unpatched one from a reset
# (none for a combinational module).
# A harness patch goes into both copies first. Cases marked different are
# reachable faults that the run must tell apart. MUTANT_SOURCE is the RTL
# folder that both copies start from, such as a change's patched copy.
# Hunks may move but must match without fuzz, since on a patched copy a
# fuzzy match could land on another line.
MUTANT_CASES := tests/cases/mutants
MUTANT_SOURCE ?= rtl
MUTANT_DIR ?= $(BUILD)/mutant_proofs
MUTANT_LIBS := $(SYNTH_CELL_LIBS) $(MACRO_LIBS)

.PHONY: mutant-proofs
mutant-proofs: $(LIB_DIR)/lib.mk
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	status=0; \
	while read -r name top reset harness verdict; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  dir=$(MUTANT_DIR)/$$name; \
	  mkdir -p $$dir/run/inputs; \
	  cp -r $(MUTANT_SOURCE) $$dir/golden; \
	  if [ "$$harness" != "-" ]; then \
	    patch -s --batch --fuzz=0 -d $$dir/golden -p2 < $(MUTANT_CASES)/$$harness.patch || { echo "$$name: $$harness does not apply"; status=1; continue; }; \
	  fi; \
	  cp -r $$dir/golden $$dir/mutant; \
	  patch -s --batch --fuzz=0 -d $$dir/mutant -p2 < $(MUTANT_CASES)/$$name.patch || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  $(GATESYN) ref --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) \
	      -o $$dir/run/inputs/reference.v $(patsubst rtl/%,$$dir/golden/%,$(RTL_FILES)) < /dev/null > $$dir/reference.log 2>&1 \
	    || { echo "$$name: reference failed"; status=1; continue; }; \
	  $(GATESYN) --top $$top $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(THREADS) --same-polarity \
	      --stages $$dir/run/inputs/stages -o $$dir/run/inputs/mutant.v \
	      $(patsubst rtl/%,$$dir/mutant/%,$(RTL_FILES)) < /dev/null > $$dir/synth.log 2>&1 \
	    || { echo "$$name: synthesis failed"; status=1; continue; }; \
	  constants=""; \
	  grep -q '^ *input scan_en;' $$dir/run/inputs/reference.v && constants="constants: {scan_en: 0}"; \
	  { echo "input_paths:"; \
	    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	    echo "  - ['inputs/mutant.v', 'inputs/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$$top'"; \
	    echo "verilog_design2_top: '$$top'"; \
	    echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(MUTANT_LIBS),'$(file)'))]"; \
	    echo "coarse_cells: true"; \
	    echo "hints: ['inputs/stages']"; \
	    if [ "$$reset" != "-" ]; then \
	      echo "mode: reset"; \
	      echo "reset: {$$reset: 1}"; \
	      echo "reset_cycles: 1"; \
	      echo "clock: [clk]"; \
	    fi; \
	    echo "$$constants"; \
	    echo "clock_gates: as_enables"; \
	    echo "budget_wall_s: 600"; \
	    echo "threads: $(THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; } > $$dir/run/job.yaml; \
	  result=0; (cd "$$(realpath $$dir/run)" && $(EQCHECK) --config job.yaml < /dev/null > run.log 2>&1) || result=$$?; \
	  case "$$verdict:$$result" in \
	    equivalent:0|different:1) echo "$$name ($$top): $$verdict as expected" ;; \
	    *) echo "$$name ($$top): expected $$verdict, exit $$result"; tail -n 2 $$dir/run/run.log; status=1 ;; \
	  esac; \
	done < $(MUTANT_CASES)/cases.txt; \
	exit $$status

# SIMULATION
POPPY_DIR := $(BUILD)/poppy

.PHONY: sim-bench
sim-bench:
	mkdir -p $(POPPY_DIR)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))" \
	    > $(POPPY_DIR)/plusargs.txt
	status=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    echo "bench run $$name"; \
	    $(POPPY) sim --top $(BENCH_TOP) --seed 1 --timescale $(BENCH_TIMESCALE) $(addprefix -I ,$(RTL_INCLUDES)) \
	        -v $(KIT_SEQ_MODEL) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(CLOCK_PERIOD_NS) \
	        > $(POPPY_DIR)/bench_$$name.log 2>&1 || status=1; \
	    tail -n 3 $(POPPY_DIR)/bench_$$name.log; \
	    tail -n 1 $(POPPY_DIR)/bench_$$name.log | grep -qx 'BENCH PASS' || status=1; \
	done < $(POPPY_DIR)/plusargs.txt; \
	exit $$status

# Four-state reset check on the RTL, or on a netlist given as RESET_NETLIST
RESET_NETLIST ?=
RESET_CELL_MODELS := $(POPPY_DIR)/cell_models.v
# The kit models its clock gates in RVT only; the SRAM clock gates are LVT.
LVT_GATE_MODEL := models/clock_gate_lvt.v

$(RESET_CELL_MODELS): $(LIB_DIR)/lib.mk
	mkdir -p $(POPPY_DIR)
	$(GATESYN) models $(addprefix --lib ,$(LIB_SS)) -o $@ > $(POPPY_DIR)/cell_models.log 2>&1 \
	    || { tail -n 20 $(POPPY_DIR)/cell_models.log; exit 1; }

.PHONY: reset-check
reset-check: $(if $(RESET_NETLIST),$(RESET_CELL_MODELS) $(RESET_NETLIST))
	mkdir -p $(POPPY_DIR)
	$(POPPY) sim --top reset_check_tb --seed 1 --timescale $(BENCH_TIMESCALE) \
	    $(if $(RESET_NETLIST),-nospecify $(RESET_CELL_MODELS) $(RESET_NETLIST),$(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES)) \
	    -v $(KIT_SEQ_MODEL) $(if $(RESET_NETLIST),-v $(LVT_GATE_MODEL)) $(filter models/%,$(BENCH_FILES)) tests/reset_check_tb.sv \
	    > $(POPPY_DIR)/reset_check.log 2>&1 || status=$$?; \
	    tail -n 15 $(POPPY_DIR)/reset_check.log; \
	    tail -n 1 $(POPPY_DIR)/reset_check.log | grep -qx 'BENCH PASS' && exit $${status:-0}; exit 1

# SCAN
# Shift check of a layout netlist: the chains are traced from scan_in to
# scan_out, and the simulator shifts a random stream through all of them with
# the traced lengths and inversions. The kit's sequential models supply the
# clock gates, which the generated models leave out (the LVT one through
# LVT_GATE_MODEL), and its empty models the tap cells.
SCAN_NETLIST ?=
SCAN_DIR := $(BUILD)/scan
SCAN_TRACE = $(PYTHON) scripts/scan_chains.py $(addprefix --lef ,$(KIT_LEFS))
scan_bench = $(POPPY) sim --top scan_shift_tb --seed 1 --threads $(THREADS) --timescale $(BENCH_TIMESCALE) \
    -I $(SCAN_DIR) -nospecify $(RESET_CELL_MODELS) $(1) -v $(KIT_SEQ_MODEL) -v $(LVT_GATE_MODEL) \
    -v $(PLATFORM_DIR)/verilog/stdcell/empty.v $(filter models/%,$(BENCH_FILES)) tests/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-bad
scan-shift: $(RESET_CELL_MODELS) $(SCAN_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift needs SCAN_NETLIST=<netlist of the layout>"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) --table $(SCAN_DIR)/chains.txt --include $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST)
	status=0; $(call scan_bench,$(SCAN_NETLIST)) > $(SCAN_DIR)/scan_shift.log 2>&1 || status=$$?; \
	    tail -n 17 $(SCAN_DIR)/scan_shift.log; \
	    tail -n 1 $(SCAN_DIR)/scan_shift.log | grep -qx 'BENCH PASS' && exit $$status; exit 1

# The first scan flop of the netlist has its scan input opened
# (tests/cases/scan_shift/broken_link.sed). The trace must name a broken
# chain, and the bench, given the table of the good netlist, must end in
# BENCH FAIL with mismatches.
SCAN_BROKEN := $(SCAN_DIR)/broken_link

scan-shift-bad: $(RESET_CELL_MODELS) $(SCAN_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift-bad needs SCAN_NETLIST=<netlist of the layout>"; exit 1; }
	mkdir -p $(SCAN_DIR)
	sed -f tests/cases/scan_shift/broken_link.sed $(SCAN_NETLIST) > $(SCAN_BROKEN).v
	cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN).v && { echo "bad input not made"; exit 1; } || true
	$(SCAN_TRACE) $(SCAN_BROKEN).v > $(SCAN_BROKEN)_trace.log && status=0 || status=$$?; \
	    grep -E '^(FAIL|PASS)' $(SCAN_BROKEN)_trace.log; \
	    test $$status -eq 1 && grep -q '^FAIL chain [0-9]* is broken' $(SCAN_BROKEN)_trace.log
	$(SCAN_TRACE) --include $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST) > /dev/null
	$(call scan_bench,$(SCAN_BROKEN).v) > $(SCAN_BROKEN)_bench.log 2>&1 && status=0 || status=$$?; \
	    grep -E 'mismatches [1-9]|BENCH' $(SCAN_BROKEN)_bench.log; \
	    test $$status -ne 0 && grep -q 'mismatches [1-9]' $(SCAN_BROKEN)_bench.log && \
	    tail -n 1 $(SCAN_BROKEN)_bench.log | grep -qx 'BENCH FAIL'

# CLOCK REPORT
# Skew, insertion delay, SLVT share and the slew at every pin of the clock
# network of a database after the clock tree, in one session for each corner
# and mode. The slew limit is the one that each mode's SDC sets. The
# functional SDC is the one beside the database unless given.
ODB ?=
CLOCK_SDC ?= $(basename $(ODB)).sdc
CLOCK_SHIFT_SDC ?= $(SHIFT_SDC)
CLOCK_SPEF ?=
CLOCK_DIR := $(BUILD)/clock
CLOCK_CORNERS := SS TT FF

clock_libs = case $(1) in SS) libs="$(LIB_SS) $(MACRO_LIBS)" ;; TT) libs="$(LIB_TT) $(MACRO_LIBS)" ;; \
    FF) libs="$(LIB_FF) $(MACRO_LIBS)" ;; *) echo "no libraries for corner $(1)"; exit 1 ;; esac

.PHONY: clock-report
clock-report:
	@test -f "$(ODB)" || { echo "clock-report needs ODB=<database after the clock tree>"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(CLOCK_SDC); else sdc=$(CLOCK_SHIFT_SDC); fi; \
	    for corner in $(CLOCK_CORNERS); do \
	        $(call clock_libs,$$corner); \
	        log=$(CLOCK_DIR)/$(notdir $(basename $(ODB)))_$${mode}_$$corner.log; \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_LIBS="$$libs" CLOCK_ODB=$(ODB) CLOCK_SDC=$$sdc \
	            CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_PLATFORM=$(PLATFORM_DIR) \
	            $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep '^FAIL' $$log || true; \
	        sed -n '/^Clock report at/,/^SLVT share/p' $$log; \
	        sed -n '/^Clock slew at/,/^clock slew:/p' $$log; \
	        tail -n 1 $$log | grep -qx 'clock report: PASS' || status=1; \
	    done; \
	done; \
	exit $$status

# A database before the clock tree must fail the report: its clock pins hang
# on the port nets with no buffer.
.PHONY: clock-report-bad
clock-report-bad:
	@test -f "$(ODB)" || { echo "clock-report-bad needs ODB=<database before the clock tree>"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	log=$(CLOCK_DIR)/bad_$(notdir $(basename $(ODB))).log; \
	CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_LIBS="$(LIB_SS) $(MACRO_LIBS)" CLOCK_ODB=$(ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF= \
	    CLOCK_PLATFORM=$(PLATFORM_DIR) $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl \
	    > $$log 2>&1 && status=0 || status=$$?; \
	grep '^FAIL' $$log || true; \
	test $$status -ne 0 && grep -q '^FAIL: clock clk: tree not built' $$log

# A copy of a database after the clock tree, whose most loaded register leaf
# is driven by a BUFx2 (tests/cases/clock_report/weak_buffer.tcl), must fail
# the slew check at SS, with its worst pin on that leaf. The SPEF of the
# database serves the copy too, since no net changes.
CLOCK_WEAK = $(CLOCK_DIR)/weak_buffer

.PHONY: clock-report-slew-bad
clock-report-slew-bad:
	@test -f "$(ODB)" || { echo "clock-report-slew-bad needs ODB=<database after the clock tree>"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	CLOCK_ODB=$(ODB) CLOCK_WEAK_ODB=$(CLOCK_WEAK).odb CLOCK_WEAK_PINS=$(CLOCK_WEAK)_pins.txt \
	    $(LAYPNR) -exit -no_splash -threads $(THREADS) tests/cases/clock_report/weak_buffer.tcl \
	    > $(CLOCK_WEAK).log 2>&1 || { tail -n 20 $(CLOCK_WEAK).log; exit 1; }
	grep '^Weakened' $(CLOCK_WEAK).log
	log=$(CLOCK_WEAK)_report.log; \
	CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_LIBS="$(LIB_SS) $(MACRO_LIBS)" CLOCK_ODB=$(CLOCK_WEAK).odb \
	    CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_PLATFORM=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $$log 2>&1 && status=0 || status=$$?; \
	sed -n '/^Clock slew at/,/^clock slew:/p' $$log; \
	worst=$$(sed -n 's/^worst [0-9.]* ps at //p' $$log); \
	test $$status -ne 0 && grep -q '^FAIL: clock slew at SS in func: [0-9]* pins over' $$log && \
	    test -n "$$worst" && grep -qxF "$$worst" $(CLOCK_WEAK)_pins.txt

# REGISTER LOAD
# The workload test on the RTL with a value-change dump of the core, reduced to
# the cycles in which each register group changes and the cycles with each
# SRAM enable high at a clock edge. LOAD_SOURCE is the checkout whose RTL and
# bench run (a release's clean checkout), LOAD_NETLIST names the registers and
# LOAD_RTL names the RTL in the table's run line.
LOAD_SOURCE ?= .
LOAD_RTL ?= RTL
LOAD_DIR ?= $(BUILD)/register_load
LOAD_NETLIST ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/layout/final.v
LOAD_TEST ?= +test=workload

.PHONY: register-load
register-load:
	mkdir -p $(LOAD_DIR)
	cd $(LOAD_SOURCE) && $(POPPY) sim --top $(BENCH_TOP) --top register_load_dump --seed 1 \
	    --timescale $(BENCH_TIMESCALE) $(addprefix -I ,$(RTL_INCLUDES)) -v $(KIT_SEQ_MODEL) \
	    $(RTL_FILES) $(BENCH_FILES) $(abspath tests/register_load_dump.sv) \
	    $(LOAD_TEST) +period_ns=$(CLOCK_PERIOD_NS) +vcd_arrays +dump=$(abspath $(LOAD_DIR))/workload.vcd \
	    > $(abspath $(LOAD_DIR))/workload.log 2>&1 || { tail -n 20 $(abspath $(LOAD_DIR))/workload.log; exit 1; }
	tail -n 1 $(LOAD_DIR)/workload.log | grep -qx 'BENCH PASS' || { tail -n 5 $(LOAD_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/register_load.py --vcd $(LOAD_DIR)/workload.vcd --netlist $(LOAD_NETLIST) \
	    --run "$(LOAD_RTL) of $$(git -C $(LOAD_SOURCE) rev-parse --short HEAD), $(LOAD_TEST) seed 1, simulator $$($(POPPY) --version)" \
	    > $(LOAD_DIR)/register_load.tsv
	rm $(LOAD_DIR)/workload.vcd
	@echo "register loads in $(LOAD_DIR)/register_load.tsv"

# POLARITY PROOFS
# Each case applies one patch to a copy of the RTL, which turns registers that
# store the complement back into plain ones, and compares the patched module,
# synthesised, with the reference of the unpatched one from a reset (none for
# a module without one). Paired registers pair one to one and may hold the
# complement. Free ones are for a case that also takes out a clock gate.
# The patched side keeps every register, because a register that synthesis
# merges has no partner and a paired proof stops there. POLARITY_SOURCE is
# the RTL folder that both copies start from, and hunks must match without
# fuzz as in the mutant proofs.
POLARITY_CASES := tests/cases/polarity
POLARITY_SOURCE ?= rtl
POLARITY_DIR ?= $(BUILD)/polarity_proofs
POLARITY_LIBS := $(SYNTH_CELL_LIBS) $(MACRO_LIBS)
POLARITY_WALL_S ?= 1200

.PHONY: polarity-proofs
polarity-proofs: $(LIB_DIR)/lib.mk
	rm -rf $(POLARITY_DIR)
	mkdir -p $(POLARITY_DIR)
	status=0; count=0; \
	while read -r name top reset registers verdict; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  case "$$registers" in paired|free) ;; *) echo "$$name: registers must be paired or free"; status=1; continue ;; esac; \
	  dir=$(POLARITY_DIR)/$$name; \
	  mkdir -p $$dir/run/inputs; \
	  cp -r $(POLARITY_SOURCE) $$dir/golden; \
	  cp -r $(POLARITY_SOURCE) $$dir/patched; \
	  patch -s --batch --fuzz=0 -d $$dir/patched -p2 < $(POLARITY_CASES)/$$name.patch || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  $(GATESYN) ref --top $$top $(addprefix --lib ,$(POLARITY_LIBS)) \
	      -o $$dir/run/inputs/reference.v $(patsubst rtl/%,$$dir/golden/%,$(RTL_FILES)) < /dev/null > $$dir/reference.log 2>&1 \
	    || { echo "$$name: reference failed"; status=1; continue; }; \
	  $(GATESYN) -e "set_thread_count $(THREADS)" "read_liberty $(POLARITY_LIBS)" \
	      "read_rtl -top $$top $(patsubst rtl/%,$$dir/patched/%,$(RTL_FILES))" \
	      "set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
	      "synthesize -stages $$dir/run/inputs/stages" "write_netlist $$dir/run/inputs/patched.v" \
	      < /dev/null > $$dir/synth.log 2>&1 \
	    || { echo "$$name: synthesis failed"; status=1; continue; }; \
	  constants=""; \
	  grep -q '^ *input scan_en;' $$dir/run/inputs/reference.v && constants="constants: {scan_en: 0}"; \
	  { echo "input_paths:"; \
	    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	    echo "  - ['inputs/patched.v', 'inputs/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$$top'"; \
	    echo "verilog_design2_top: '$$top'"; \
	    echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(POLARITY_LIBS),'$(file)'))]"; \
	    echo "coarse_cells: true"; \
	    echo "hints: ['inputs/stages']"; \
	    if [ "$$registers" = paired ]; then \
	      echo "registers: paired"; \
	      echo "polarity: either"; \
	      echo "controls: plain"; \
	    fi; \
	    if [ "$$reset" != "-" ]; then \
	      echo "mode: reset"; \
	      echo "reset: {$$reset: 1}"; \
	      echo "reset_cycles: 1"; \
	    fi; \
	    echo "clock: [clk]"; \
	    echo "$$constants"; \
	    echo "clock_gates: as_enables"; \
	    echo "budget_wall_s: $(POLARITY_WALL_S)"; \
	    echo "threads: $(THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; } > $$dir/run/job.yaml; \
	  start=$$(date +%s); \
	  result=0; (cd "$$(realpath $$dir/run)" && $(EQCHECK) --config job.yaml < /dev/null > run.log 2>&1) || result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case "$$verdict:$$result" in \
	    equivalent:0|different:1) echo "$$name ($$top): $$verdict as expected, $$seconds s" ;; \
	    *) echo "$$name ($$top): expected $$verdict, exit $$result, $$seconds s"; tail -n 2 $$dir/run/run.log; status=1 ;; \
	  esac; \
	done < $(POLARITY_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "no cases in $(POLARITY_CASES)/cases.txt"; status=1; }; \
	exit $$status

# CLOCK GATE REPORT
# Each clock gate of a routed database with its registers, its distance to
# them, its clock arrival against theirs and its enable slack, at SS with the
# layout's SPEF: a report for the run record, not a check.
GATE_DIR ?= $(BUILD)/clock_gates

.PHONY: gate-report
gate-report:
	@test -f "$(ODB)" -a -f "$(GATE_SPEF)" || { echo "gate-report needs ODB=<routed database> GATE_SPEF=<its SPEF>"; exit 1; }
	mkdir -p $(GATE_DIR)
	GATE_LIBS="$(LIB_SS) $(MACRO_LIBS)" GATE_ODB=$(ODB) GATE_SDC=$(FUNC_SDC) GATE_SPEF=$(GATE_SPEF) \
	    GATE_PLATFORM=$(PLATFORM_DIR) GATE_OUT=$(GATE_DIR)/clock_gates.tsv \
	    $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/gate_report.tcl > $(GATE_DIR)/gate_report.log 2>&1 \
	    || { tail -n 20 $(GATE_DIR)/gate_report.log; exit 1; }
	grep '^Clock gates:' $(GATE_DIR)/gate_report.log

# COMBINE QUEUE CHECK
# The combining stage alone, with the kit's model of the gating cell, against a
# reference queue in the testbench: fresh arrivals and joins at every fill
# level of every bank queue, with and without a take of the head, then a
# drain. Joins come on one to four pipes at the head, a middle and the tail
# entry, and one meter is charged until its entry overflows.
# Each bad run patches a copy of the RTL with its case in
# tests/cases/combine_queue, and the testbench must end in BENCH FAIL with
# mismatches. In arrivals_constant, four arrivals at queue 6 leave the fourth
# new slot unclocked. In next_slot_valid, each slot's gate takes the next
# slot's valid bit for its own, so the tail slot is not clocked in a cycle
# without arrivals and joins it from stale match bits.
COMBINE_DIR := $(POPPY_DIR)/combine_queue
COMBINE_RTL := $(filter %/sc_pkg.sv %/sc_clock_gate.sv %/sc_combine.sv,$(RTL_FILES))
COMBINE_BAD_CASES := arrivals_constant next_slot_valid
combine_bench = $(POPPY) sim --top combine_queue_tb --seed 1 --threads $(THREADS) --timescale $(BENCH_TIMESCALE) \
    -v $(KIT_SEQ_MODEL) $(1) tests/combine_queue_tb.sv

.PHONY: combine-check combine-check-bad $(addprefix combine-check-bad-,$(COMBINE_BAD_CASES))
combine-check:
	mkdir -p $(COMBINE_DIR)
	status=0; $(call combine_bench,$(COMBINE_RTL)) > $(COMBINE_DIR)/combine_queue.log 2>&1 || status=$$?; \
	    tail -n 3 $(COMBINE_DIR)/combine_queue.log; \
	    tail -n 1 $(COMBINE_DIR)/combine_queue.log | grep -qx 'BENCH PASS' && exit $$status; exit 1

combine-check-bad: $(addprefix combine-check-bad-,$(COMBINE_BAD_CASES))

$(addprefix combine-check-bad-,$(COMBINE_BAD_CASES)): combine-check-bad-%:
	rm -rf $(COMBINE_DIR)/$*
	mkdir -p $(COMBINE_DIR)
	cp -r rtl $(COMBINE_DIR)/$*
	patch -s --batch -d $(COMBINE_DIR)/$* -p2 < tests/cases/combine_queue/$*.patch
	$(call combine_bench,$(patsubst rtl/%,$(COMBINE_DIR)/$*/%,$(COMBINE_RTL))) \
	    > $(COMBINE_DIR)/$*.log 2>&1 && status=0 || status=$$?; \
	    echo "$*:"; \
	    grep -m 3 '^ERROR' $(COMBINE_DIR)/$*.log || true; \
	    tail -n 2 $(COMBINE_DIR)/$*.log; \
	    test $$status -ne 0 && grep -q 'mismatches [1-9]' $(COMBINE_DIR)/$*.log && \
	    tail -n 1 $(COMBINE_DIR)/$*.log | grep -qx 'BENCH FAIL'

# WORST PATHS
# The worst setup paths at SS and hold paths at FF of a routed database, one
# per endpoint, with their class, logic levels, data delay, skew and what
# limits each: tables for the release record, not a check. WORST_COUNT paths
# in func and WORST_SHIFT_COUNT in shift, against the project's SDCs. Each
# corner may read its own SPEF (WORST_SPEF_SS, WORST_SPEF_FF), such as the
# sign-off run's extraction.
SPEF ?=
WORST_SPEF_SS ?= $(SPEF)
WORST_SPEF_FF ?= $(SPEF)
WORST_DIR ?= $(BUILD)/worst_paths
WORST_COUNT ?= 10
WORST_SHIFT_COUNT ?= 1
WORST_SDC ?= $(FUNC_SDC)
WORST_SHIFT_SDC ?= $(SHIFT_SDC)

.PHONY: worst-paths
worst-paths:
	@test -f "$(ODB)" -a -f "$(WORST_SPEF_SS)" -a -f "$(WORST_SPEF_FF)" || \
	    { echo "worst-paths needs ODB=<routed database> and SPEF=<its SPEF> or WORST_SPEF_SS and WORST_SPEF_FF"; exit 1; }
	mkdir -p $(WORST_DIR)
	status=0; \
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(WORST_SDC); count=$(WORST_COUNT); else sdc=$(WORST_SHIFT_SDC); count=$(WORST_SHIFT_COUNT); fi; \
	    for corner in SS FF; do \
	        $(call clock_libs,$$corner); \
	        if [ $$corner = SS ]; then check=setup; spef=$(WORST_SPEF_SS); else check=hold; spef=$(WORST_SPEF_FF); fi; \
	        name=$(WORST_DIR)/$${mode}_$${corner}_$$check; \
	        rm -f $$name.txt; \
	        WORST_CORNER=$$corner WORST_MODE=$$mode WORST_CHECK=$$check WORST_COUNT=$$count WORST_LIBS="$$libs" \
	            WORST_ODB=$(ODB) WORST_SDC=$$sdc WORST_SPEF=$$spef WORST_PLATFORM=$(PLATFORM_DIR) WORST_OUT=$$name.txt \
	            $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $$name.log 2>&1 || status=1; \
	        grep '^FAIL' $$name.log || true; \
	        tail -n 1 $$name.log | grep -qx 'worst paths: PASS' || { tail -n 5 $$name.log; status=1; }; \
	        test -f $$name.txt && cat $$name.txt; \
	    done; \
	done; \
	exit $$status

# UNIT PATHS
# The worst setup path at SS into each unit's registers, from the inputs and
# to the outputs, on a placed database with ideal clocks and the placement
# estimate, or on a routed one with UNIT_SPEF and the propagated tree. A
# table for the speed grade's path classes, not a check.
UNIT_ODB ?=
UNIT_SPEF ?=
UNIT_OUT ?= $(BUILD)/unit_paths.txt
UNITS = queue joins=u_combine.g_queue*;combine merge=u_combine.update*;\
bank read-modify-write and bypass=g_bank*.u_bank.c_*,g_bank*.u_bank.p2_*;SECDED decode=g_bank*.u_bank.p1_*;\
bank write and history=g_bank*.u_bank.w_*,g_bank*.u_bank.history_*;\
bank stage A and R=g_bank*.u_bank.a_*,g_bank*.u_bank.r_*,g_bank*.u_bank.init*;decision lookup=u_decide.*;\
sweeper=u_sweep.*;event queue=u_events.*;register block=u_regs.*,u_bridge.*;header bus=u_hdr.*;\
inputs=inputs;outputs=outputs

.PHONY: unit-paths
unit-paths:
	@test -f "$(UNIT_ODB)" || { echo "unit-paths needs UNIT_ODB=<placed or routed database>"; exit 1; }
	mkdir -p $(dir $(UNIT_OUT))
	$(call clock_libs,SS); \
	WORST_CORNER=SS WORST_MODE=func WORST_CHECK=setup WORST_COUNT=1 WORST_LIBS="$$libs" WORST_ODB=$(UNIT_ODB) \
	  WORST_SDC=$(FUNC_SDC) WORST_SPEF=$(UNIT_SPEF) WORST_IDEAL=$(if $(UNIT_SPEF),0,1) WORST_PLATFORM=$(PLATFORM_DIR) \
	  WORST_UNITS="$(UNITS)" WORST_OUT=$(UNIT_OUT) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(UNIT_OUT).log 2>&1 \
	  || { tail -n 5 $(UNIT_OUT).log; exit 1; }
	tail -n 1 $(UNIT_OUT).log | grep -qx 'worst paths: PASS' || { tail -n 5 $(UNIT_OUT).log; exit 1; }
	cat $(UNIT_OUT)

# SECDED CHECK
# The encoder and decoder alone: every single-bit error of zeros, ones,
# walking ones and random words is corrected and flagged, and a spread of
# double errors is flagged. It must fail on a decoder whose syndrome bit 1
# is stuck at 1 in the correction compare (tests/cases/secded), a mutant
# that the system bench's ecc test leaves alive.
SECDED_DIR := $(POPPY_DIR)/secded
SECDED_RTL := $(filter %/sc_pkg.sv %/sc_secded_encode.sv %/sc_secded_decode.sv,$(RTL_FILES))
secded_bench = $(POPPY) sim --top secded_tb --seed 1 --threads 1 --timescale $(BENCH_TIMESCALE) $(1) tests/secded_tb.sv

.PHONY: secded-check secded-check-bad
secded-check:
	mkdir -p $(SECDED_DIR)
	$(call secded_bench,$(SECDED_RTL)) > $(SECDED_DIR)/secded.log 2>&1 || { tail -n 5 $(SECDED_DIR)/secded.log; exit 1; }
	tail -n 2 $(SECDED_DIR)/secded.log
	tail -n 1 $(SECDED_DIR)/secded.log | grep -qx 'BENCH PASS'

secded-check-bad:
	rm -rf $(SECDED_DIR)/syndrome_bit1_stuck
	mkdir -p $(SECDED_DIR)/syndrome_bit1_stuck
	cp -r rtl $(SECDED_DIR)/syndrome_bit1_stuck/rtl
	patch -s --batch -d $(SECDED_DIR)/syndrome_bit1_stuck -p1 < tests/cases/secded/syndrome_bit1_stuck.patch
	$(call secded_bench,$(addprefix $(SECDED_DIR)/syndrome_bit1_stuck/,$(SECDED_RTL))) \
	    > $(SECDED_DIR)/syndrome_bit1_stuck.log 2>&1 && status=0 || status=$$?; \
	    grep -m 2 '^ERROR' $(SECDED_DIR)/syndrome_bit1_stuck.log || true; \
	    tail -n 2 $(SECDED_DIR)/syndrome_bit1_stuck.log; \
	    tail -n 1 $(SECDED_DIR)/syndrome_bit1_stuck.log | grep -qx 'BENCH FAIL' \
	    && echo "bad input syndrome_bit1_stuck: failed as it must"
