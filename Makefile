BUILD ?= build
NUM_CORES = 4

# SPEED GRADES
# GRADE=1000 (the default) is the product at 1.0 GHz. GRADE=1200 is the
# 1.2 GHz speed grade: the same RTL, scripts and shift constraints, built in
# its own folder with its own design file, functional constraints and
# sign-off configuration. Its floorplan takes the product's outline, which
# the product's netlist sizes (SC_OUTLINE_DEF, flow/floorplan.tcl).
GRADE ?= 1000
PRODUCT_BUILD := $(BUILD)
ifeq ($(GRADE),1200)
override BUILD := $(PRODUCT_BUILD)/grade_1200
DESIGN_FILE := design_1200.json
FUNC_SDC := constraints/saurashtra_sc_1200_func.sdc
SIGNOFF_NAME := saurashtra_sc_1200
else ifeq ($(GRADE),1000)
DESIGN_FILE := design.json
FUNC_SDC := constraints/saurashtra_sc_func.sdc
SIGNOFF_NAME := saurashtra_sc
else
$(error GRADE is 1000 (the product) or 1200 (the speed grade))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

include tools/tools.mk
include tools/bench.mk
-include $(LIB_DIR)/lib.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# LAYOUT FLOW
# The flow's make is called one stage at a time with its do- targets, so that
# a stage reruns only when the content stamp of its inputs changes.
FLOW_WORK = $(abspath $(BUILD))/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/saurashtra_sc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/saurashtra_sc/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_CONFIG = flow/config.mk
FLOW_SDC = $(FUNC_SDC)
SHIFT_SDC = constraints/saurashtra_sc_shift.sdc
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7

# The product's floorplan DEF, whose outline the speed grade takes
PRODUCT_FLOORPLAN_DEF = $(abspath $(PRODUCT_BUILD))/flow/results/asap7/saurashtra_sc/base/2_floorplan.def
OUTLINE_DEF = $(if $(filter 1200,$(GRADE)),$(PRODUCT_FLOORPLAN_DEF))

unexport LIB_DIR
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) SC_LIB_MK=$(abspath $(LIB_DIR))/lib.mk \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) SC_OUTLINE_DEF=$(OUTLINE_DEF)

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so make sees a new date exactly when the content is new.
define stamp
$(FLOW_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) $(LIB_SS) $(LIB_FF) \
  flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
  $(wildcard flow/taps.tcl) $(OUTLINE_DEF)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) \
  flow/scan_stitch.tcl flow/bus_bands.tcl flow/bus_buffers.tcl flow/spares.tcl flow/sync_pairs.tcl

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))

.PHONY: floorplan place FORCE
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	@test -n "$(OPENROAD_EXE)" || { echo "tools/tools.mk sets no OPENROAD_EXE"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

$(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_RESULTS)/2_floorplan.odb

# The speed grade has the product build its floorplan first, unless make
# release has built it already (OUTLINE_BUILT=1), whose product run then
# owns the product's stamps.
ifeq ($(GRADE),1200)
ifeq ($(OUTLINE_BUILT),1)
$(PRODUCT_FLOORPLAN_DEF): ;
else
$(PRODUCT_FLOORPLAN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE=1000 BUILD=$(PRODUCT_BUILD) $@
endif
endif

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha256
	$(FLOW) do-place

# CLOCK TREE, ROUTE AND FINISH
# The router's own hooks and options count as inputs too (tools/tools.mk).
TOOL_HOOKS = tools/tools.mk $(SC_CLOCK_TREE_TCL) $(SC_EXTRACTION_TCL)
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(FLOW_SDC) \
  flow/cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl $(TOOL_HOOKS)
ROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CONFIG) \
  flow/global_route.tcl flow/antennas.tcl
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_CONFIG) \
  flow/final_report.tcl $(TOOL_HOOKS)

$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

.PHONY: cts route final
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(FLOW) do-cts

$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_cts.odb ;

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha256
	$(FLOW) do-route

$(FLOW_RESULTS)/5_route.sdc: $(FLOW_RESULTS)/5_route.odb ;

# The final report writes the DEF (without routing obstructions), the
# netlist and the SPEF itself.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha256
	$(FLOW) do-finish

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.odb ;

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW) do-gds

# ECO
# A round of repair on the extracted, routed database. It writes the fill
# stage of its own flow variant, whose final report and GDS are the stock
# ones.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/saurashtra_sc/eco
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_CONFIG) $(FLOW_SDC) flow/eco.tcl \
  $(FLOW_REPORTS)/5_route_drc.rpt $(TOOL_HOOKS)

$(eval $(call stamp,eco,$(ECO_INPUTS)))

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco.sha256
	rm -rf $(ECO_RESULTS)
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  SC_ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb SC_ECO_DRC=$(FLOW_REPORTS)/5_route_drc.rpt
	$(FLOW) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(FLOW) FLOW_VARIANT=eco do-gds

# STAGE VIEWS
# DEF and netlist of a stage's database, for sign-off and the audit.
$(FLOW_RESULTS)/%.def $(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	$(FLOW) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  ODB_FILE=$< DEF_FILE=$(FLOW_RESULTS)/$*.def VERILOG_FILE=$(FLOW_RESULTS)/$*.v

# HANDOFF
# The package for chip integration, all of the database after the ECO: GDS
# with a note on its macros, abstract, a timing view for each corner, netlist,
# parasitics, the constraints of each mode resolved to stand alone, the
# library reduction, the audit reports and the scan chains. Each view is
# written in a session of its own from constraints without set_driving_cell,
# which would otherwise be counted into every arc from the clock port. The
# constraints are resolved with all three corners loaded, so that their port
# budgets name one reference register for every corner.
HANDOFF = $(BUILD)/handoff
PACKAGE_RESULTS = $(ECO_RESULTS)
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_DATABASE = HANDOFF_ODB=$(PACKAGE_RESULTS)/6_final.odb HANDOFF_SPEF=$(PACKAGE_RESULTS)/6_final.spef
HANDOFF_SESSION = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/views.sdc $(HANDOFF_DATABASE)
HANDOFF_MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_FILES = saurashtra_sc.gds saurashtra_sc_macros.txt saurashtra_sc.lef \
  saurashtra_sc_SS.lib saurashtra_sc_TT.lib saurashtra_sc_FF.lib saurashtra_sc.v saurashtra_sc.spef \
  saurashtra_sc_func.sdc saurashtra_sc_shift.sdc saurashtra_sc_scan_chains.txt saurashtra_sc_spare_cells.csv \
  library/reduce_library.py library/approved_cells.txt library/removed_cells.tsv audit/summary.txt

define handoff_view
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(LIB_$(1)) $(MACRO_LIBS)" HANDOFF_ABSTRACT=$(2) $(HANDOFF_SESSION) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

endef

define handoff_sdc
	HANDOFF_LIBS_SS="$(LIB_SS) $(MACRO_LIBS)" HANDOFF_LIBS_TT="$(LIB_TT) $(MACRO_LIBS)" \
	  HANDOFF_LIBS_FF="$(LIB_FF) $(MACRO_LIBS)" $(HANDOFF_DATABASE) HANDOFF_MODE_SDC=$(abspath $(2)) \
	  HANDOFF_SDC_OUT=$(abspath $(HANDOFF_WORK))/$(1)_written.sdc \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1; }
	$(PYTHON) scripts/handoff.py sdc $(HANDOFF_WORK)/$(1)_written.sdc --mode $(1) --source $(2) \
	  --out $(HANDOFF)/saurashtra_sc_$(1).sdc

endef

# The audit reports of the last audit run, with a summary. The sign-off run
# audits after the handoff, so handoff-manifest copies them again.
HANDOFF_AUDIT = rm -rf $(HANDOFF)/audit && mkdir -p $(HANDOFF)/audit && cp $(FLOW_WORK)/audit/*.txt $(HANDOFF)/audit/ \
  && $(PYTHON) scripts/handoff.py audit $(HANDOFF)/audit --out $(HANDOFF)/audit/summary.txt

$(PACKAGE_RESULTS)/6_final.spef: $(PACKAGE_RESULTS)/6_final.odb ;

.PHONY: handoff handoff-check handoff-manifest
handoff: $(PACKAGE_RESULTS)/6_final.gds $(PACKAGE_RESULTS)/6_final.v $(PACKAGE_RESULTS)/6_final.def $(PACKAGE_RESULTS)/6_final.spef
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/library $(HANDOFF_WORK)
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF_WORK)/views.sdc
	$(call handoff_view,SS,1)
	$(call handoff_view,TT,0)
	$(call handoff_view,FF,0)
	$(call handoff_sdc,func,$(FLOW_SDC))
	$(call handoff_sdc,shift,$(SHIFT_SDC))
	cp $(PACKAGE_RESULTS)/6_final.gds $(HANDOFF)/saurashtra_sc.gds
	cp $(PACKAGE_RESULTS)/6_final.v $(HANDOFF)/saurashtra_sc.v
	cp $(PACKAGE_RESULTS)/6_final.spef $(HANDOFF)/saurashtra_sc.spef
	$(HANDOFF_PYTHON) scripts/handoff.py gds-note $(HANDOFF)/saurashtra_sc.gds --def $(PACKAGE_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(HANDOFF_MACRO_LEFS)) --out $(HANDOFF)/saurashtra_sc_macros.txt
	$(SCAN_TRACE) --table $(HANDOFF_WORK)/chains.txt $(HANDOFF)/saurashtra_sc.v > $(HANDOFF_WORK)/scan_chains.log \
	  || { tail -n 20 $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	$(PYTHON) scripts/handoff.py scan $(HANDOFF_WORK)/chains.txt --out $(HANDOFF)/saurashtra_sc_scan_chains.txt
	$(SPARE_CHECK) --netlist $(PACKAGE_RESULTS)/6_final.v --def $(PACKAGE_RESULTS)/6_final.def \
	  --map $(HANDOFF)/saurashtra_sc_spare_cells.csv > $(HANDOFF_WORK)/spare_cells.log || true
	tail -n 1 $(HANDOFF_WORK)/spare_cells.log
	test -s $(HANDOFF)/saurashtra_sc_spare_cells.csv
	cp scripts/reduce_library.py $(LIB_DIR)/approved_cells.txt $(LIB_DIR)/removed_cells.tsv $(HANDOFF)/library/
	if compgen -G "$(FLOW_WORK)/audit/*.txt" > /dev/null; then \
	  $(HANDOFF_AUDIT); \
	else \
	  echo "no audit reports yet: handoff-manifest copies them after the sign-off run"; \
	fi
	ls -l $(HANDOFF)

# HANDOFF CHECKS
# The abstract against the final DEF, the timing views against the final
# database at each corner, and each mode's constraints on the package's
# netlist alone. Each check is also run on a bad input made from the package
# by a script in tests/cases/handoff, and must fail on it with the message
# named below. Every check runs even when an earlier one failed.
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_KIT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))) $(MACRO_LIBS)
HANDOFF_ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --def $(PACKAGE_RESULTS)/6_final.def
HANDOFF_MODEL_CHECK = $(PYTHON) scripts/check_timing_model.py --router "$(OPENROAD_EXE)" --threads $(NUM_CORES) \
  --odb $(PACKAGE_RESULTS)/6_final.odb --spef $(PACKAGE_RESULTS)/6_final.spef --sdc $(HANDOFF)/saurashtra_sc_func.sdc \
  --netlist $(HANDOFF)/saurashtra_sc.v --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(HANDOFF)/saurashtra_sc.lef
HANDOFF_SDC_CHECK = $(PYTHON) scripts/check_sdc.py --router "$(OPENROAD_EXE)" --threads $(NUM_CORES) \
  --netlist $(HANDOFF)/saurashtra_sc.v --spef $(HANDOFF)/saurashtra_sc.spef \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --liberty ,$(HANDOFF_KIT_LIBS))

# A bad input must be made (it differs from the package), fail with status 1
# and name its fault.
define handoff_bad
	sed -f tests/cases/handoff/$(1).sed $(2) > $(HANDOFF_CHECK)/$(1)$(suffix $(2))
	cmp -s $(2) $(HANDOFF_CHECK)/$(1)$(suffix $(2)) && { echo "bad input $(1) not made"; exit 1; } || true
	$(3) > $(HANDOFF_CHECK)/$(1).log && status=0 || status=$$?; \
	  grep -E '^FAIL|^handoff ' $(HANDOFF_CHECK)/$(1).log; \
	  test $$status -eq 1 && grep -qE '$(4)' $(HANDOFF_CHECK)/$(1).log \
	  || { echo "handoff check passed the bad input $(1) or failed it for another reason"; exit 1; }
	@echo "bad input $(1): failed as it must"

endef

.PHONY: handoff-check-abstract handoff-check-timing-model handoff-check-sdc handoff-check-bad
handoff-check:
	status=0; \
	for check in abstract timing-model sdc bad; do \
	  $(MAKE) --no-print-directory handoff-check-$$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff check: PASS"; else echo "handoff check: FAIL"; fi; \
	exit $$status

handoff-check-abstract:
	$(HANDOFF_ABSTRACT_CHECK) --lef $(HANDOFF)/saurashtra_sc.lef

handoff-check-timing-model:
	$(HANDOFF_MODEL_CHECK) --work $(HANDOFF_CHECK)/timing_model \
	  $(foreach corner,SS TT FF,--view $(corner) $(HANDOFF)/saurashtra_sc_$(corner).lib $(LIB_$(corner)) $(MACRO_LIBS))

handoff-check-sdc:
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for mode in func shift; do \
	  $(HANDOFF_SDC_CHECK) --sdc $(HANDOFF)/saurashtra_sc_$$mode.sdc --log $(HANDOFF_CHECK)/sdc_$$mode.log || status=1; \
	done; \
	exit $$status

HANDOFF_BAD_ABSTRACT = $(HANDOFF_ABSTRACT_CHECK) --lef $(HANDOFF_CHECK)/abstract_clk_moved.lef
HANDOFF_BAD_MODEL = $(HANDOFF_MODEL_CHECK) --work $(HANDOFF_CHECK)/model_falling_edge \
  --view SS $(HANDOFF_CHECK)/model_falling_edge.lib $(LIB_SS) $(MACRO_LIBS)
HANDOFF_BAD_SDC = $(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_CHECK)/sdc_port_renamed.sdc

handoff-check-bad:
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_bad,abstract_clk_moved,$(HANDOFF)/saurashtra_sc.lef,$(HANDOFF_BAD_ABSTRACT),^FAIL pin clk: abstract M4)
	$(call handoff_bad,model_falling_edge,$(HANDOFF)/saurashtra_sc_SS.lib,$(HANDOFF_BAD_MODEL),^FAIL SS port dec_forward\[3\] clock-to-output)
	$(call handoff_bad,sdc_port_renamed,$(HANDOFF)/saurashtra_sc_func.sdc,$(HANDOFF_BAD_SDC),^FAIL read_sdc: .*hdr_in\[576\])

# HANDOFF MANIFEST
# Written after the sign-off run: the commit, the run's verdict from its
# report, which must be of the package's GDS, and a hash of every file.
# SIGNOFF_LOG, the run's saved output, makes its last line the verdict.
SIGNOFF_DIR = $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
SIGNOFF_PARASITICS = $(SIGNOFF_DIR)/parasitics
SIGNOFF_LOG ?=
HANDOFF_BASE ?=

handoff-manifest:
	@test -d $(HANDOFF) || { echo "no package in $(HANDOFF): make handoff first"; exit 1; }
	@test -f $(SIGNOFF_REPORT) || { echo "no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	$(HANDOFF_AUDIT)
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF) --report $(SIGNOFF_REPORT) \
	  $(if $(SIGNOFF_LOG),--signoff-log $(SIGNOFF_LOG)) $(if $(HANDOFF_BASE),--base $(HANDOFF_BASE)) \
	  --require $(HANDOFF_FILES)

# CHECKS
# CI holds the placed design to its constraints, macros and supplies, and to
# the floorplan and scan targets. The early sign-off run reads the same DEF.
CHECK_LEFS = $(SRAM_VIEWS)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(SRAM_VIEWS)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(SRAM_VIEWS)/lef/fakeregfile_128x64.lef $(SRAM_VIEWS)/lef/fakeregfile_64x64.lef
CHECK_LIBS = $(LIB_SS) $(SRAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
  $(SRAM_VIEWS)/lib/NLDM/fakeregfile_64x64.lib

CHECK_SESSION = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
  CHECK_DEF=$(FLOW_RESULTS)/3_place.def

.PHONY: ci-flow check-floorplan check-floorplan-bad check-floorplan-bus-bad check-floorplan-outline-bad early picture audit signoff
ci-flow: place
	$(CHECK_SESSION) CHECK_SDC=$(FLOW_SDC) openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl
	$(CHECK_SESSION) CHECK_SDC=$(SHIFT_SDC) CHECK_CONSTRAINTS_ONLY=1 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl
	$(MAKE) --no-print-directory ci-check-bad
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-bus-bad check-floorplan-outline-bad
	$(MAKE) --no-print-directory check-spares check-spares-bad \
	  SPARE_NETLIST=$(FLOW_RESULTS)/3_place.v SPARE_DEF=$(FLOW_RESULTS)/3_place.def

# The check must fail on a placed layout with a spare flop's clock pin left
# open (tests/cases/ci_check/spare_clock_open.sed), since only a clock pin
# tied to its cluster's TIELO may go without a clock.
.PHONY: ci-check-bad
ci-check-bad: $(FLOW_RESULTS)/3_place.def
	sed -f tests/cases/ci_check/spare_clock_open.sed $(FLOW_RESULTS)/3_place.def > $(FLOW_WORK)/spare_clock_open.def
	cmp -s $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/spare_clock_open.def && { echo "bad input not made"; exit 1; } || true
	$(CHECK_SESSION) CHECK_SDC=$(FLOW_SDC) CHECK_DEF=$(FLOW_WORK)/spare_clock_open.def \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl > $(FLOW_WORK)/spare_clock_open.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^FAIL|^CI CHECK' $(FLOW_WORK)/spare_clock_open.log; \
	  test $$status -ne 0 && grep -q '^FAIL: 1 unconstrained endpoints, such as spare_c00_flop0/CLK' $(FLOW_WORK)/spare_clock_open.log

# The header bus bands are checked in BUS_DEF: the placed layout in CI, the
# final layout after the ECO in make signoff.
BUS_DEF ?= $(FLOW_RESULTS)/3_place.def

check-floorplan: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def $(BUS_DEF)
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
	  --bus $(BUS_DEF) --lef $(CHECK_LEFS) $(FLOORPLAN_GRADE)

# The check must fail on a placed design whose bank 0 faces away from its
# logic (tests/cases/floorplan_bank0_reversed.sed).
check-floorplan-bad: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	sed -f tests/cases/floorplan_bank0_reversed.sed $(FLOW_RESULTS)/3_place.def > $(FLOW_WORK)/bank0_reversed.def
	cmp -s $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/bank0_reversed.def && { echo "bad input not made"; exit 1; } || true
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_WORK)/bank0_reversed.def \
	  --lef $(CHECK_LEFS) $(FLOORPLAN_GRADE) > $(FLOW_WORK)/bank0_reversed.log && status=0 || status=$$?; \
	  cat $(FLOW_WORK)/bank0_reversed.log; \
	  test $$status -eq 1 && grep -q "g_bank\[0\].*faces west" $(FLOW_WORK)/bank0_reversed.log

# It must also fail on a layout whose entry flop of hdr_in[300] stands in the
# middle of the block (tests/cases/floorplan_bus_flop_moved.sed).
check-floorplan-bus-bad: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def $(BUS_DEF)
	sed -f tests/cases/floorplan_bus_flop_moved.sed $(BUS_DEF) > $(FLOW_WORK)/bus_flop_moved.def
	cmp -s $(BUS_DEF) $(FLOW_WORK)/bus_flop_moved.def && { echo "bad input not made"; exit 1; } || true
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
	  --bus $(FLOW_WORK)/bus_flop_moved.def --lef $(CHECK_LEFS) $(FLOORPLAN_GRADE) > $(FLOW_WORK)/bus_flop_moved.log && status=0 || status=$$?; \
	  cat $(FLOW_WORK)/bus_flop_moved.log; \
	  test $$status -eq 1 && grep -q "hdr_in\[300\] flop u_hdr.entry_q\[300\]" $(FLOW_WORK)/bus_flop_moved.log

# And on release 1.3's outline around this netlist, which is 51.1% full
# (tests/cases/floorplan_outline_release13.sed), and in the speed grade
# differs from the product's.
check-floorplan-outline-bad: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	sed -f tests/cases/floorplan_outline_release13.sed $(FLOW_RESULTS)/2_floorplan.def > $(FLOW_WORK)/outline_release13.def
	cmp -s $(FLOW_RESULTS)/2_floorplan.def $(FLOW_WORK)/outline_release13.def && { echo "bad input not made"; exit 1; } || true
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_WORK)/outline_release13.def --placed $(FLOW_RESULTS)/3_place.def \
	  --lef $(CHECK_LEFS) $(FLOORPLAN_GRADE) > $(FLOW_WORK)/outline_release13.log && status=0 || status=$$?; \
	  grep -v '^  hdr_' $(FLOW_WORK)/outline_release13.log; \
	  test $$status -eq 1 && grep -q "^FAIL: $(if $(FLOORPLAN_GRADE),die,starting utilization)" $(FLOW_WORK)/outline_release13.log

# SPARE CELLS
# Every spare of the list that placement wrote is in the netlist and the DEF,
# of its master, in its cluster, with its inputs tied and its outputs open,
# and off the scan chains and clock trees; the clusters cover the rows. Run
# on the final layout in make signoff and on the placement in CI. The check
# must fail on a netlist with one spare removed and on one with a spare's
# output connected (tests/cases/spares). With SPARE_USED, the patch table of
# a change, the spares it uses are held to its connections instead, and the
# check must also fail on a used pin moved to another net and on one left on
# its tie.
SPARE_USED ?=
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --list $(FLOW_RESULTS)/spare_cells.csv --lef $(CHECK_LEFS) \
  $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_NETLIST ?= $(ECO_RESULTS)/6_final.v
SPARE_DEF ?= $(ECO_RESULTS)/6_final.def

.PHONY: check-spares check-spares-bad
check-spares:
	$(SPARE_CHECK) --netlist $(SPARE_NETLIST) --def $(SPARE_DEF)

check-spares-bad:
	mkdir -p $(FLOW_WORK)/spares
	status=0; \
	for case in spare_removed:'^FAIL present: spare_c00_inv0 is missing' spare_connected:'^FAIL open: .*spare_c00_nand0/Y drives' \
	  $(if $(SPARE_USED),used_pin_moved:'^FAIL used: .*spare_c26_nand0/A is on net net29469' \
	  used_pin_tied:'^FAIL used: .*spare_c26_nand0/A is still on tie net'); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  sed -f tests/cases/spares/$$name.sed $(SPARE_NETLIST) > $(FLOW_WORK)/spares/$$name.v; \
	  if cmp -s $(SPARE_NETLIST) $(FLOW_WORK)/spares/$$name.v; then echo "bad input $$name not made"; status=1; continue; fi; \
	  $(SPARE_CHECK) --netlist $(FLOW_WORK)/spares/$$name.v --def $(SPARE_DEF) > $(FLOW_WORK)/spares/$$name.log \
	    && result=0 || result=$$?; \
	  grep -m 2 '^FAIL' $(FLOW_WORK)/spares/$$name.log || true; \
	  if [ $$result -eq 1 ] && grep -qE "$$message" $(FLOW_WORK)/spares/$$name.log; then \
	    echo "bad input $$name: failed as it must"; \
	  else \
	    echo "spare check passed the bad input $$name or failed it for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/early --early $<

# Every netlist the flow writes, from synthesis through the ECO, against the
# approved cells and the SLVT share. The floorplan stage is where the scan
# flops are swapped in.
AUDIT_STAGES = $(SYNTH_NETLIST) \
  $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(FLOW_RESULTS)/$(stage).def) $(ECO_RESULTS)/6_final.def

audit: $(AUDIT_STAGES)
	mkdir -p $(FLOW_WORK)/audit
	status=0; \
	for design in $(AUDIT_STAGES); do \
	  case $$design in \
	    $(SYNTH_NETLIST)) name=synth ;; \
	    *) name=$$(basename $$(dirname $$design))_$$(basename $$design .def) ;; \
	  esac; \
	  $(AUDIT) --report $(FLOW_WORK)/audit/$$name.txt $$design > /dev/null || status=1; \
	  echo "$$name: $$(tail -n 1 $(FLOW_WORK)/audit/$$name.txt)"; \
	done; \
	exit $$status

# SIGN-OFF
# Builds one grade through the ECO, audits every netlist and writes the
# package, then runs the grade's whole sign-off, the checks on the package's
# views and the project's own checks on its layout: floorplan, utilization
# and outline, spare cells, scan shift through every chain and the
# four-state reset check on the final netlist, and skew, insertion delay and
# the slew at every clock pin of the final database at each corner and in
# both modes, with the reports of the run record. Each check whose bad input
# is at hand is also run on it and must fail. Each runs even when an earlier
# one failed, and the target fails if any did. The manifest comes last, with
# the verdict line of this run. SIGNOFF_ARGS passes options to the sign-off
# command, such as --record.
SIGNOFF_CORES = 4
SIGNOFF_ARGS ?=
BENCH_RELEASE_JOBS ?= 5
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
SIGNOFF_OUTPUT = $(BUILD)/signoff.log
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG)
FLOORPLAN_GRADE = $(if $(filter 1200,$(GRADE)),--outline-of $(PRODUCT_FLOORPLAN_DEF) --utilization-max 56)

signoff: $(ECO_RESULTS)/6_final.gds $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.odb
	status=0; \
	$(MAKE) --no-print-directory audit || status=1; \
	$(MAKE) --no-print-directory handoff; \
	$(SIGNOFF_RUN) 2>&1 | tee $(SIGNOFF_OUTPUT) || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-bus-bad \
	  check-floorplan-outline-bad BUS_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory check-spares check-spares-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-report ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory clock-report-bad ODB=$(FLOW_RESULTS)/3_place.odb CLOCK_SDC=$(FLOW_SDC) || status=1; \
	$(MAKE) --no-print-directory clock-report-slew-bad ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory bus-figures || status=1; \
	$(MAKE) --no-print-directory cell-account || status=1; \
	$(MAKE) --no-print-directory register-load power-account || status=1; \
	$(MAKE) --no-print-directory gate-report ODB=$(ECO_RESULTS)/6_final.odb \
	  GATE_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory worst-paths ODB=$(ECO_RESULTS)/6_final.odb \
	  WORST_SPEF_SS=$(SIGNOFF_PARASITICS)/SS.spef WORST_SPEF_FF=$(SIGNOFF_PARASITICS)/FF.spef || status=1; \
	$(MAKE) --no-print-directory handoff-manifest SIGNOFF_LOG=$(SIGNOFF_OUTPUT) || status=1; \
	exit $$status

# RTL CHECKS
# The checks of the RTL and bench that no grade's layout changes: the
# four-state reset check on the RTL, the combining stage against its
# reference queue, the SECDED encoder and decoder alone, the bench at every clock point of the matrix, the bad
# bench inputs and the faulty MONITOR copies, and the mutant and register
# polarity proofs. Each runs even when an earlier one failed.
.PHONY: rtl-checks
rtl-checks:
	status=0; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory combine-check combine-check-bad || status=1; \
	$(MAKE) --no-print-directory secded-check secded-check-bad || status=1; \
	$(MAKE) --no-print-directory bench-matrix BENCH_JOBS=$(BENCH_RELEASE_JOBS) || status=1; \
	$(MAKE) --no-print-directory bench-bad monitor-bad || status=1; \
	$(MAKE) --no-print-directory mutant-proofs || status=1; \
	$(MAKE) --no-print-directory polarity-proofs || status=1; \
	exit $$status

# RELEASE
# Both grades side by side, each with RELEASE_CORES cores, after the
# product's floorplan, whose outline the speed grade takes, and then the RTL
# checks. Each grade's output goes to its own log, printed when it ends.
RELEASE_CORES ?= 7
RELEASE_GRADE = $(MAKE) --no-print-directory signoff NUM_CORES=$(RELEASE_CORES) SIGNOFF_CORES=$(RELEASE_CORES) \
  THREADS=$(RELEASE_CORES)

.PHONY: release
release:
	test "$(GRADE)" = 1000 || { echo "make release builds both grades: leave GRADE unset"; exit 1; }
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def NUM_CORES=$(RELEASE_CORES) THREADS=$(RELEASE_CORES)
	status=0; \
	{ $(RELEASE_GRADE) GRADE=1000 > $(BUILD)/release_1000.log 2>&1; echo $$? > $(BUILD)/release_1000.status; } & \
	{ $(RELEASE_GRADE) GRADE=1200 OUTLINE_BUILT=1 > $(BUILD)/release_1200.log 2>&1; echo $$? > $(BUILD)/release_1200.status; } & \
	wait; \
	for grade in 1000 1200; do \
	  echo "== grade $$grade"; tail -n 60 $(BUILD)/release_$$grade.log; \
	  test "$$(cat $(BUILD)/release_$$grade.status)" = 0 || { echo "grade $$grade: make signoff failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory rtl-checks THREADS=$(RELEASE_CORES) || status=1; \
	exit $$status

# POWER ACCOUNT
# Power of the sign-off run by class, unit, register group and SRAM, with the
# register loads of the same workload on the RTL. Reads POWER_BUILD, a build
# folder after make signoff, and the table of make register-load. The
# sign-off configuration is the one beside POWER_BUILD unless POWER_CONFIG
# names another. A change's run names its own sign-off folder, configuration
# and synthesized netlist.
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/$(SIGNOFF_NAME)
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_SYNTH ?= $(POWER_BUILD)/synth/saurashtra_sc.v

.PHONY: power-account
power-account:
	mkdir -p $(LOAD_DIR)
	$(PYTHON) scripts/power_account.py $(POWER_BUILD) --signoff $(POWER_SIGNOFF) $(if $(POWER_CONFIG),--config $(POWER_CONFIG)) \
	  --synth $(POWER_SYNTH) --load $(LOAD_DIR)/register_load.tsv > $(LOAD_DIR)/power_account.rst
	@echo "tables in $(LOAD_DIR)/power_account.rst"

# HEADER BUS FIGURES
# Port and crossing slacks of the 576 bus bits from the sign-off run's
# per-endpoint facts, and the cells on each bit's paths in the final DEF: a
# report for the run record, not a check.
BUS_FIGURES_DEF ?= $(ECO_RESULTS)/6_final.def
BUS_FIGURES_OUT ?= $(FLOW_WORK)/bus_figures.txt

.PHONY: bus-figures
bus-figures:
	mkdir -p $(dir $(BUS_FIGURES_OUT))
	python3 scripts/bus_figures.py --signoff $(SIGNOFF_DIR) --def $(BUS_FIGURES_DEF) | tee $(BUS_FIGURES_OUT)

# CELL ACCOUNT
# Cells by unit and class, the inverters behind the QN-only flops and the
# hold buffers with their slack at FF. Reads the synthesis and the layout of
# this build; run after make eco. A change names its own synthesis, results
# folder and steps, and writes to a folder of its own.
CELL_ACCOUNT_SYNTH ?= $(SYNTH_NETLIST)
CELL_ACCOUNT_RESULTS ?= $(ECO_RESULTS)
CELL_ACCOUNT_STAGES ?= --stage "clock tree" $(FLOW_RESULTS)/4_cts.v --stage "global route" $(FLOW_RESULTS)/6_final.v \
  --final-step ECO
CELL_ACCOUNT_DIR ?= $(FLOW_WORK)/cell_account
CELL_ACCOUNT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: cell-account
cell-account:
	mkdir -p $(CELL_ACCOUNT_DIR)
	$(PYTHON) scripts/cell_account.py --synth $(CELL_ACCOUNT_SYNTH) \
	  --final $(CELL_ACCOUNT_RESULTS)/6_final.v --def $(CELL_ACCOUNT_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CELL_ACCOUNT_LEFS)) $(addprefix --liberty ,$(LIB_FF) $(MACRO_LIBS)) \
	  --approved $(APPROVED_CELLS) $(CELL_ACCOUNT_STAGES) \
	  --router "$(OPENROAD_EXE)" --threads $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4) --spef $(CELL_ACCOUNT_RESULTS)/6_final.spef \
	  --sdc $(FUNC_SDC) --work $(CELL_ACCOUNT_DIR)/timing --detail $(CELL_ACCOUNT_DIR)/hold_buffers.tsv \
	  > $(CELL_ACCOUNT_DIR)/tables.rst
	@echo "tables in $(CELL_ACCOUNT_DIR)/tables.rst"

# PICTURE
# The final layout after the ECO, cut to 16 colours to keep it small for the
# README.
PICTURE_FILE = doc/layout$(if $(filter 1200,$(GRADE)),_1200).png

picture: $(PICTURE_FILE)

$(PICTURE_FILE): $(ECO_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$< PICTURE=$(FLOW_WORK)/layout.png \
	  openroad -exit -no_splash flow/picture.tcl
	convert $(FLOW_WORK)/layout.png -colors 16 \
	  -set comment "generated by flow/picture.tcl (make picture$(if $(filter 1200,$(GRADE)), GRADE=1200))" PNG8:$@

# CONTINUOUS INTEGRATION
# Function checks first, then the flow through global placement, its netlist
# proved equal to the RTL, the early sign-off run on the placed layout, and
# the project's own checkers on their good and bad inputs.
CI_CORES ?= 8
CI_OUT = $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-equivalence ci-audit ci-self-tests
ci: ci-self-tests ci-function sim-bench reset-check combine-check combine-check-bad secded-check secded-check-bad \
  ci-bench ci-flow ci-audit \
  ci-equivalence early ci-early-1200

# The speed grade's design file, whose runs start at three phases of 0.833 ns
ci-function:
	signoff run signoff/saurashtra_sc.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out $(CI_OUT)/function
	signoff run signoff/saurashtra_sc_1200.toml --only lock,design,bench \
	  -j $(CI_CORES) --out $(CI_OUT)/function_1200

# The speed grade's constraints on its synthesized netlist
.PHONY: ci-early-1200
ci-early-1200:
	$(MAKE) --no-print-directory synth GRADE=1200
	signoff run signoff/saurashtra_sc_1200.toml -D build=$(BUILD)/grade_1200 --out $(CI_OUT)/early_1200 \
	  --early $(BUILD)/grade_1200/synth/saurashtra_sc.v

ci-audit: $(FLOW_RESULTS)/3_place.def
	$(AUDIT) --report $(FLOW_WORK)/3_place.audit.txt $<

ci-equivalence: $(FLOW_RESULTS)/3_place.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$<

ci-self-tests:
	python3 scripts/reduce_library.py --self-test tests/cases/reduce_library
	python3 scripts/check_spares.py --self-test tests/cases/spares --lef $(CHECK_LEFS)
	python3 scripts/audit_netlist.py --self-test tests/cases/audit_netlist

# CONTINUOUS INTEGRATION OF THE BENCH
# The bench at the clock points off the ratio of four, the bad bench inputs
# and the faulty MONITOR copies
.PHONY: ci-bench
ci-bench:
	$(MAKE) --no-print-directory bench-matrix-ci BENCH_JOBS=$(BENCH_RELEASE_JOBS)
	$(MAKE) --no-print-directory bench-bad monitor-bad
