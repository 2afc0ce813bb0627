BUILD ?= build
NUM_CORES = 4

include tools/tools.mk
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
FLOW_SDC = constraints/saurashtra_sc_func.sdc
SHIFT_SDC = constraints/saurashtra_sc_shift.sdc
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7

unexport LIB_DIR
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) SC_LIB_MK=$(abspath $(LIB_DIR))/lib.mk \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))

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
  $(wildcard flow/taps.tcl)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) \
  flow/scan_stitch.tcl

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

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha256
	$(FLOW) do-place

# CLOCK TREE, ROUTE AND FINISH
# The router's own hooks and options count as inputs too (tools/tools.mk).
TOOL_HOOKS = tools/tools.mk $(SC_CLOCK_TREE_TCL) $(SC_EXTRACTION_TCL)
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(FLOW_SDC) \
  flow/cts.tcl flow/post_cts.tcl $(TOOL_HOOKS)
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
# GDS, abstract, netlist, parasitics and constraints of the ECO database, and
# a timing view for each corner. Each view is written in a session of its own
# from constraints without set_driving_cell, which would otherwise be counted
# into every arc from the clock port.
HANDOFF = $(BUILD)/handoff
HANDOFF_SESSION = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF))/work \
  HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SDC=$(abspath $(HANDOFF))/work/views.sdc \
  PLATFORM_DIR=$(SRAM_VIEWS) RCX_RULES=$(SRAM_VIEWS)/rcx_patterns.rules

define handoff_view
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(LIB_$(1)) $(MACRO_LIBS)" HANDOFF_ABSTRACT=$(2) $(HANDOFF_SESSION) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl > $(HANDOFF)/work/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/work/$(1).log; exit 1; }

endef

.PHONY: handoff
handoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF)/work/views.sdc
	$(call handoff_view,SS,1)
	$(call handoff_view,TT,0)
	$(call handoff_view,FF,0)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/saurashtra_sc.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/saurashtra_sc.v
	cp $(FLOW_SDC) $(SHIFT_SDC) $(HANDOFF)/
	ls -l $(HANDOFF)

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

.PHONY: ci-flow check-floorplan check-floorplan-bad early picture audit signoff
ci-flow: place
	$(CHECK_SESSION) CHECK_SDC=$(FLOW_SDC) openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl
	$(CHECK_SESSION) CHECK_SDC=$(SHIFT_SDC) CHECK_CONSTRAINTS_ONLY=1 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_check.tcl
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad

check-floorplan: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
	  --lef $(CHECK_LEFS)

# The check must fail on a placed design whose bank 0 faces away from its
# logic (tests/cases/floorplan_bank0_reversed.sed).
check-floorplan-bad: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	sed -f tests/cases/floorplan_bank0_reversed.sed $(FLOW_RESULTS)/3_place.def > $(FLOW_WORK)/bank0_reversed.def
	cmp -s $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/bank0_reversed.def && { echo "bad input not made"; exit 1; } || true
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_WORK)/bank0_reversed.def \
	  --lef $(CHECK_LEFS) > $(FLOW_WORK)/bank0_reversed.log && status=0 || status=$$?; \
	  cat $(FLOW_WORK)/bank0_reversed.log; \
	  test $$status -eq 1 && grep -q "g_bank\[0\].*faces west" $(FLOW_WORK)/bank0_reversed.log

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/saurashtra_sc.toml --early $<

# Every stage's DEF against the approved cells and the SLVT share.
AUDIT_STAGES = $(foreach stage,3_place 4_cts 5_route 6_final,$(FLOW_RESULTS)/$(stage).def) $(ECO_RESULTS)/6_final.def

audit: $(AUDIT_STAGES)
	mkdir -p $(FLOW_WORK)/audit
	status=0; \
	for def in $(AUDIT_STAGES); do \
	  name=$$(basename $$(dirname $$def))_$$(basename $$def .def); \
	  $(AUDIT) --report $(FLOW_WORK)/audit/$$name.txt $$def > /dev/null || status=1; \
	  echo "$$name: $$(tail -n 1 $(FLOW_WORK)/audit/$$name.txt)"; \
	done; \
	exit $$status

# SIGN-OFF
# Builds whatever is out of date through the ECO and the handoff, then runs
# the whole sign-off and the project's own checks: the cell audit and SLVT
# share at every stage, floorplan, utilization and outline, scan shift through
# every chain of the final netlist, the four-state reset check on the RTL and
# on the final netlist, and skew and insertion delay of the final database.
# Each check whose bad input is at hand is also run on it and must fail. Each
# runs even when an earlier one failed, and the target fails if any did.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record.
SIGNOFF_CORES = 4
SIGNOFF_ARGS ?=
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v

signoff: handoff $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.odb
	status=0; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/saurashtra_sc.toml || status=1; \
	$(MAKE) --no-print-directory audit || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-report ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory clock-report-bad ODB=$(FLOW_RESULTS)/3_place.odb CLOCK_SDC=$(FLOW_SDC) || status=1; \
	exit $$status

# PICTURE
# The final layout after the ECO, cut to 16 colours to keep it small for the
# README.
picture: doc/layout.png

doc/layout.png: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$< PICTURE=$(FLOW_WORK)/layout.png \
	  openroad -exit -no_splash flow/picture.tcl
	convert $(FLOW_WORK)/layout.png -colors 16 -set comment "generated by flow/picture.tcl (make picture)" PNG8:$@

# CONTINUOUS INTEGRATION
# Function checks first, then the flow through global placement, its netlist
# proved equal to the RTL, the early sign-off run on the placed layout, and
# the project's own checkers on their good and bad inputs.
CI_CORES ?= 8
CI_OUT = $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-equivalence ci-audit ci-self-tests
ci: ci-self-tests ci-function sim-bench reset-check ci-flow ci-audit ci-equivalence early

ci-function:
	signoff run signoff/saurashtra_sc.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out $(CI_OUT)/function

ci-audit: $(FLOW_RESULTS)/3_place.def
	$(AUDIT) --report $(FLOW_WORK)/3_place.audit.txt $<

ci-equivalence: $(FLOW_RESULTS)/3_place.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$<

ci-self-tests:
	python3 scripts/reduce_library.py --self-test tests/cases/reduce_library
	python3 scripts/audit_netlist.py --self-test tests/cases/audit_netlist
