FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME = saurashtra_sc
export DESIGN_NICKNAME = saurashtra_sc
export PLATFORM = asap7

# LIBRARIES
# The reduced library replaces the kit's Liberty at every corner. The
# platform appends the kit's files for each extra Vt, which override keeps
# out. The SRAMs have a typical view only, read at both corners.
include $(SC_LIB_MK)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
override export WC_NLDM_LIB_FILES = $(abspath $(LIB_SS))

SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeregfile_128x64.lef $(SRAM_VIEWS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(SRAM_VIEWS)/lib/NLDM/fakeregfile_64x64.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(abspath $(LIB_SS)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(abspath $(LIB_FF)) $(ADDITIONAL_LIBS)
export SC_APPROVED_CELLS = $(if $(wildcard $(APPROVED_CELLS)),$(abspath $(APPROVED_CELLS)),$(APPROVED_CELLS))

# The platform sets its own list, which override keeps whole. DFFHQx4 and
# DFFLQx4 have no scan twin, and no flop may arrive that the scan swap can't
# convert. SLVT flops, latches and clock gates are off the approved list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# scan_en stays free in the flow, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# HEADER BUS BANDS
# Width of the bands along the west and east core edges that hold the bus's
# entry and exit registers (macros.tcl, bus_bands.tcl).
export SC_BUS_BAND_WIDTH = 5.616

# PLACE
export PLACE_DENSITY = 0.60
# Placement weights nets by timing but keeps none of its own trial repairs:
# kept, they added some 7,100 cells (+3.2% area), most on nets that break no
# limit, which the repairs after the tree then had to work around.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/bus_bands.tcl
# bus_buffers.tcl places the bus port buffers, then sources scan_stitch.tcl
# and spares.tcl.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bus_buffers.tcl

# SPARE CELLS
# Clusters for metal-only changes, placed after the scan stitch (spares.tcl)
# and counted in the floorplan's cell area. Each entry is master, name and
# count; every input is tied low and every output left open.
export SC_SPARE_CLUSTERS = 60
export SC_SPARE_MIX = SDFHx1_ASAP7_75t_R:flop:2 NAND2x1_ASAP7_75t_R:nand:3 NOR2x1_ASAP7_75t_R:nor:3 \
  INVx1_ASAP7_75t_R:inv:3 BUFx2_ASAP7_75t_R:buf:1 AOI21x1_ASAP7_75t_R:aoi:2 OAI21x1_ASAP7_75t_R:oai:2 \
  XOR2x2_ASAP7_75t_R:xor:1 TIEHIx1_ASAP7_75t_R:tiehi:1 TIELOx1_ASAP7_75t_R:tielo:1
export SC_SPARE_COVERAGE = 20

# CLOCK TREE
# cts.tcl takes the SRAM clock pins off before the stock tree step and
# post_cts.tcl hangs them on the register tree. Repair waits for
# post_cts.tcl, where the port budgets are read again against the tree.
# SC_CTS_OPTIONS holds the router's own tree options (tools/tools.mk).
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SC_CLOCK_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(SC_CLOCK_CELLS)} \
  -root_buf BUFx16f_ASAP7_75t_L $(SC_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SC_SCAN_RESTITCH_TCL = $(FLOW_DIR)/scan_restitch.tcl
# The bus's entry stage is clocked through a branch of this many buffers
# from the clock port, ahead of the tree's own leaves (cts.tcl, plan: Header
# bus).
export SC_ENTRY_CLOCK_LEVELS = 4
export SC_SDC = $(FLOW_SDC)

# HOLD MARGINS
# Hold is repaired in three steps, each to a margin set from the gap between
# its estimate and sign-off's hold at FF, endpoint by endpoint, on release
# 1.2 (layout growth record). After global routing sign-off read from 20.7 ps
# below the estimate to 17 ps above it, but more than 4.2 ps below it at only
# a twentieth of the flop to flop endpoints (bus inputs 4.8 ps, pipe inputs
# 9.0, SRAM inputs 6.7, scan 2.3). The ECO on the routed database reads the
# extracted parasitics, and its worst hold was 1.1 ps above sign-off's. A
# margin that covered the worst gap at global routing (21 ps) put a hold
# buffer on 1,971 endpoints there, most of them good at sign-off, so the
# repair after global routing keeps 5 ps and the ECO repairs what is left
# with 5 ps on extracted wires. After the tree the estimate moves by up to
# 23 ps at global routing, and a margin of 5 ps there left 743 endpoints for
# the repair after global routing (2,232 buffers); 12 ps balanced the two.
export HOLD_SLACK_MARGIN = 5
export SC_CTS_HOLD_MARGIN = 12
export SC_ECO_HOLD_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
