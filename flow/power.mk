# Echo canceller release 2.1 layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

# The compact outline and layer RC table, with the power variant's own netlist and set-up
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth_power/echo_canceller.v
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform_power/asap7
export SCAN_REPORT = $(PROJECT_DIR)/build/flow/power/scan_chains.rpt

# Power recovery on the global routes, after setup repair and before hold repair, in passes that move
# the cells with 60, 40 and then 25 ps of slack beyond the recovery margin. A first run that recovered
# down to the 20 ps repair margin lost 9 ps from the global routes to the final report (20.1 to
# 11.1 ps), so the recovery keeps 10 ps more.
export POWER_RECOVERY_THRESHOLDS = 60 40 25
export POWER_RECOVERY_MARGIN = 30
