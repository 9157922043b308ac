# Echo canceller layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# Design and technology
export DESIGN_NAME = echo_canceller
export DESIGN_NICKNAME = echo_canceller
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/echo_canceller.v
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC = $(FLOW_DIR)/constraints/flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Repair at the slow and the fast corner together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_REPORT = $(PROJECT_DIR)/build/flow/scan_chains.rpt

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Build the trees of SLVT buffers, which keep the insertion delay and so its share of the derates short.
# The skew is bounded because port registers must stand within 30 ps of the mean arrival, and the
# post-tree hook gives the nets their own rules.
export CTS_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -buf_list $(CTS_BUFFER) -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none

# SRAM clock lead on the register tree, in ps, and the buffer sizes that set it
export CTS_SRAM_LEAD = 15
export CTS_SRAM_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Keep 10 ps of hold in hand at every repair, for the gap from estimated to extracted wires and for what
# hold loses when the block is timed flat in the chip
export HOLD_SLACK_MARGIN = 10

# Global routing, repaired in the post-route hook instead of the stock step
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_post.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_post.tcl
