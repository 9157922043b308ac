# Echo canceller compact layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# A set-up of its own, whose layer RC table is flow/layer_rc_compact.tcl
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform_compact/asap7
export SCAN_REPORT = $(PROJECT_DIR)/build/flow/compact/scan_chains.rpt

# Outline for 65% utilization at the start, at the same aspect ratio and core margin
export CORE_UTILIZATION_TARGET = 0.65

# Spare gates, placed after global placement and legalised with the rest
export SPARE_PLANNER = $(PROJECT_DIR)/eco/spare_plan.py
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_spares.tcl

# Hold margin of every repair. Release 1.0 repaired to 10 ps and sign-off read +6.9 ps at FF, 3.1 ps
# lost from the global routes to extraction. Release 1.1 asks at least +12 ps at every corner, so the
# repair aims at 12 + 3.1 ps with 3 ps more for the spread from run to run.
export HOLD_SLACK_MARGIN = 18

# Setup margin of every repair, with setup repaired again on the built trees and on the global routes.
# Trial runs of this outline lost up to 10.5 ps of setup from the clock tree to the final extraction,
# and release 1.1 asks at least +10 ps at SS.
export SETUP_SLACK_MARGIN = 20
export CTS_REPAIR_SETUP = 1
export GRT_REPAIR_SETUP = 1
