# Echo canceller compact layout trial with the SRAMs on two edges

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

export FLOORPLAN_STYLE = two_edges
export SCAN_REPORT = $(PROJECT_DIR)/build/flow/compact_two_edges/scan_chains.rpt
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform_compact_two_edges/asap7
