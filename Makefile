# Echo canceller

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
TOP := echo_canceller
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM_OUT := build/platform
FLOW_OUT := build/flow
STAMPS := $(FLOW_OUT)/stamps

# Layout variant: base builds releases 1.0 and 1.1, compact the derivative of release 2.0 with the
# settings of flow/compact.mk. Synthesis is shared; each variant's stages have their own results.
VARIANT ?= base
ifeq ($(VARIANT),base)
VARIANT_OUT := $(FLOW_OUT)
FLOW_CONFIG := flow/config.mk
FLOW_CONFIGS := flow/config.mk
VARIANT_PLACE_INPUTS :=
else
VARIANT_OUT := $(FLOW_OUT)/$(VARIANT)
FLOW_CONFIG := flow/$(VARIANT).mk
FLOW_CONFIGS := flow/config.mk flow/$(VARIANT).mk
VARIANT_PLACE_INPUTS := flow/scripts/global_place_spares.tcl flow/scripts/place_spares.tcl eco/spare_plan.py
endif
STAGE_STAMPS := $(VARIANT_OUT)/stamps
STATUS := $(VARIANT_OUT)/STATUS.txt

.PHONY: all help platform synth floorplan place cts grt route final picture signoff release ci-flow orfs \
        check-cell-list check-cell-list-rejects check-floorplan check-floorplan-rejects \
        check-cells check-cells-rejects flow-gate flow-gate-rejects flow-gate-spares-rejects clean-flow
.DELETE_ON_ERROR:

all: final

help:
	@echo "make platform       technology set-up in $(PLATFORM_OUT)"
	@echo "make synth          synthesized netlist in $(FLOW_OUT)/synth"
	@echo "make floorplan      floorplan, macros, taps and power grid"
	@echo "make place          scan stitching, global and detailed placement, placed DEF"
	@echo "make cts            clock trees, SRAM clocks, setup and hold repair"
	@echo "make grt            global routing and its repair"
	@echo "make route          detailed routing, antenna check and filler cells"
	@echo "make final          final DEF, extraction report and the merged GDS (make alone goes this far)"
	@echo "make picture        PNG of the routed block in $(FLOW_OUT)/layout.png"
	@echo "make signoff        the compact flow, the whole sign-off run on its layout, the project's checks and equivalence"
	@echo "make final-equivalence VARIANT=...   the routed netlist of a layout proved equal to its RTL"
	@echo "make release        release 1.0: the whole sign-off run with the release bars, the project's checks and the views"
	@echo "make check-cells    every cell of the final layout on the approved list"
	@echo "make eco            release 1.1: the committed change lists applied to the routed layout of 1.0"
	@echo "make eco-hold-list  the hold list written again from the endpoints of release 1.0"
	@echo "make eco-metal-trial  a spare wired in by metal alone on a scratch copy, with its sign-off check"
	@echo "make release-1.1    the whole sign-off run of the ECO layout with the release bars, checks and views"
	@echo "make release-2.2    release 2.2: the compact layout, its whole sign-off run with the release bars, checks,"
	@echo "                    equivalence, views with hold margins, and its files against their committed lists"
	@echo "make release-2.0.1  release 2.0's layout rebuilt and compared, its whole sign-off run with the release bars,"
	@echo "                    checks, views with hold margins, and its hand-off files against their committed list"
	@echo "make ci-flow        CI: the flow through global placement, its gate and the floorplan check"
	@echo "make final FROM=5_3_fillcell   restart one stage of the layout flow at one of its steps"
	@echo "make orfs ORFS_TARGET=...      any target of the layout flow, without redoing synthesis"

# Inputs are hashed, so a stage reruns when their content changes and never for a date alone.
FORCE:
$(STAMPS)/%.sha256: FORCE
	@flow/stamp.sh $@ $(STAMP_INPUTS_$*)
ifneq ($(VARIANT),base)
$(STAGE_STAMPS)/%.sha256: FORCE
	@flow/stamp.sh $@ $(STAMP_INPUTS_$*)
endif

# ---------------------------------------------------------------------------------------------------
# Technology set-up

PLATFORM_MK := $(PLATFORM_OUT)/platform.mk
LAYER_RC := flow/layer_rc.tcl
STAMP_INPUTS_platform := scripts/platform/make_platform.tcl $(KIT)/config.mk $(LAYER_RC)

platform: $(PLATFORM_MK)

$(PLATFORM_MK): $(STAMPS)/platform.sha256
	tclsh scripts/platform/make_platform.tcl $(KIT) $(PLATFORM_OUT) $(LAYER_RC)
	@mkdir -p $(VARIANT_OUT)
	@echo "$$(date -u +%FT%TZ) platform: set-up written to $(PLATFORM_OUT)" >> $(STATUS)

# A variant's layout flow may take a layer RC table of its own, and with it a set-up of its own
ifeq ($(VARIANT),base)
FLOW_LAYER_RC := $(LAYER_RC)
FLOW_PLATFORM_STAMP := $(STAMPS)/platform.sha256
FLOW_PLATFORM_MK := $(PLATFORM_MK)
else
LAYER_RC_compact_two_edges := flow/layer_rc_compact.tcl
LAYER_RC_power := flow/layer_rc_compact.tcl
FLOW_LAYER_RC := $(or $(LAYER_RC_$(VARIANT)),flow/layer_rc_$(VARIANT).tcl)
FLOW_PLATFORM_OUT := $(PLATFORM_OUT)_$(VARIANT)
FLOW_PLATFORM_STAMP := $(STAGE_STAMPS)/flow_platform.sha256
FLOW_PLATFORM_MK := $(FLOW_PLATFORM_OUT)/platform.mk
STAMP_INPUTS_flow_platform := scripts/platform/make_platform.tcl $(KIT)/config.mk $(FLOW_LAYER_RC)

$(FLOW_PLATFORM_MK): $(FLOW_PLATFORM_STAMP)
	tclsh scripts/platform/make_platform.tcl $(KIT) $(FLOW_PLATFORM_OUT) $(FLOW_LAYER_RC)
	@mkdir -p $(VARIANT_OUT)
	@echo "$$(date -u +%FT%TZ) platform: set-up of the $(VARIANT) layout written to $(FLOW_PLATFORM_OUT)" >> $(STATUS)
endif

FLOW_GOALS := all platform synth floorplan place cts grt route final picture signoff orfs ci-flow \
              check-cell-list flow-gate flow-gate-rejects flow-gate-spares-rejects check-floorplan check-floorplan-rejects \
              check-cells check-cells-rejects release release-1.1 congestion-map congestion-map-rejects \
              power-split power-split-rejects release-2.1
ifneq ($(if $(MAKECMDGOALS),$(filter $(FLOW_GOALS),$(MAKECMDGOALS)),all),)
include $(PLATFORM_MK)
endif

check-cell-list: $(PLATFORM_MK)
	tclsh tests/flow/check_cell_list.tcl $(PLATFORM_APPROVED) $(KIT)/lib/NLDM

# Run the check on a list with planted faults, which it must refuse
check-cell-list-rejects:
	@if tclsh tests/flow/check_cell_list.tcl tests/cases/bad_cell_list.txt $(KIT)/lib/NLDM; then \
	    echo "check-cell-list-rejects: the check passed a bad list"; exit 1; \
	else \
	    echo "check-cell-list-rejects: the bad list was refused, as it must be"; \
	fi

# ---------------------------------------------------------------------------------------------------
# Synthesis

# The power variant reads its own file list, with the changed units of release 2.1, and has a
# netlist of its own. Every other variant shares the frozen RTL's netlist.
RTL_DESIGN_power := design_power.json
RTL_DESIGN := $(or $(RTL_DESIGN_$(VARIANT)),design.json)
RTL_SOURCES ?= $(shell tclsh flow/rtl_sources.tcl $(RTL_DESIGN))
SYNTH_NAME := $(if $(RTL_DESIGN_$(VARIANT)),synth_$(VARIANT),synth)
SYNTH_OUT := $(FLOW_OUT)/$(SYNTH_NAME)
SYNTH_NETLIST := $(SYNTH_OUT)/$(TOP).v
SYNTH_SDC := flow/constraints/flow.sdc
STAMP_INPUTS_$(SYNTH_NAME) := $(RTL_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_SDC) flow/constraints/func.sdc \
                      $(STAMPS)/platform.sha256

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/$(SYNTH_NAME).sha256 $(PLATFORM_MK)
	@mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT_DIR=$(SYNTH_OUT) \
	SYNTH_LIBS="$(PLATFORM_LIBS_SS)" SYNTH_MACRO_LIB=$(PLATFORM_MACRO_LIB) \
	SYNTH_LEFS="$(PLATFORM_TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_MACRO_LEF)" \
	SYNTH_DONT_USE=$(PLATFORM_DONT_USE) \
	$(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@cat $(SYNTH_OUT)/cell_count.rpt
	@mkdir -p $(VARIANT_OUT)
	@echo "$$(date -u +%FT%TZ) synth: $$(awk '$$1 == "total" {print $$2}' $(SYNTH_OUT)/cell_count.rpt) cells, $@" >> $(STATUS)

# ---------------------------------------------------------------------------------------------------
# Layout flow

ORFS_WORK := $(abspath $(FLOW_OUT))
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/$(VARIANT)
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/$(VARIANT)
BASE_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) $(FLOW_TOOL_VARS) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
                   2_floorplan.sdc
PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc
CTS_STEPS := 4_1_cts 4_cts
GRT_STEPS := 5_1_grt
ROUTE_STEPS := 5_2_route 5_3_fillcell 5_route 5_route.sdc
FINAL_STEPS := 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds
steps_from = $(if $(filter $(FROM),$(1)),$(wordlist $(call position,$(FROM),$(1)),99,$(1)),$(1))
position = $(strip $(foreach index,1 2 3 4 5 6 7 8 9,$(if $(filter $(1),$(word $(index),$(2))),$(index))))
forced = $(if $(filter $(FROM),$(1)),FORCE)

# Each stage hashes the results of the stage before it, so that a stage restarted with FROM= passes a
# changed database on and an unchanged one does not
STAMP_INPUTS_floorplan := $(SYNTH_NETLIST) $(FLOW_CONFIGS) flow/constraints/flow.sdc flow/constraints/func.sdc \
                          flow/scripts/floorplan_size.tcl flow/scripts/floorplan_post.tcl \
                          flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
                          flow/scripts/floorplan_plan.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl \
                          flow/scripts/supply_connect.tcl \
                          $(FLOW_PLATFORM_STAMP)
STAMP_INPUTS_place := $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_CONFIGS) $(FLOW_LAYER_RC) flow/scripts/scan_stitch.tcl \
                      flow/scripts/supply_connect.tcl flow/scripts/timing_report.tcl \
                      flow/scripts/global_place_post.tcl flow/scripts/resize_post.tcl flow/scripts/detail_place_post.tcl \
                      flow/scripts/rc_estimates.tcl $(VARIANT_PLACE_INPUTS)
STAMP_INPUTS_cts := $(ORFS_RESULTS)/3_place.odb $(FLOW_CONFIGS) $(FLOW_LAYER_RC) tools/pnr_hooks.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
                    flow/scripts/clock_arrivals.tcl flow/scripts/global_route_pre.tcl flow/scripts/floorplan_plan.tcl \
                    flow/scripts/supply_connect.tcl flow/scripts/timing_report.tcl flow/scripts/clock_report.tcl
STAMP_INPUTS_grt := $(ORFS_RESULTS)/4_cts.odb $(FLOW_CONFIGS) $(FLOW_LAYER_RC) tools/pnr_hooks.tcl flow/scripts/global_route_pre.tcl flow/scripts/rc_estimates.tcl \
                    flow/scripts/power_recovery.tcl \
                    flow/scripts/global_route_post.tcl flow/scripts/timing_report.tcl flow/scripts/clock_report.tcl \
                    flow/scripts/clock_arrivals.tcl flow/scripts/supply_connect.tcl
STAMP_INPUTS_route := $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_CONFIGS) tools/pnr_hooks.tcl flow/scripts/detail_route_pre.tcl \
                      flow/scripts/detail_route_post.tcl flow/scripts/supply_connect.tcl
STAMP_INPUTS_final := $(ORFS_RESULTS)/5_route.odb $(FLOW_CONFIGS) flow/scripts/final_report_pre.tcl \
                      flow/scripts/final_report_post.tcl flow/scripts/timing_report.tcl flow/scripts/clock_report.tcl \
                      flow/scripts/clock_arrivals.tcl flow/scripts/rc_extract.tcl flow/constraints/func.sdc

floorplan: $(VARIANT_OUT)/floorplan.done
place: $(VARIANT_OUT)/place.done
cts: $(VARIANT_OUT)/cts.done
grt: $(VARIANT_OUT)/grt.done
route: $(VARIANT_OUT)/route.done
final: $(VARIANT_OUT)/final.done

$(STAMPS)/$(SYNTH_NAME).sha256: $(PLATFORM_MK)
$(STAGE_STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) $(FLOW_PLATFORM_MK)
$(STAGE_STAMPS)/place.sha256: $(VARIANT_OUT)/floorplan.done
$(STAGE_STAMPS)/cts.sha256: $(VARIANT_OUT)/place.done
$(STAGE_STAMPS)/grt.sha256: $(VARIANT_OUT)/cts.done
$(STAGE_STAMPS)/route.sha256: $(VARIANT_OUT)/grt.done
$(STAGE_STAMPS)/final.sha256: $(VARIANT_OUT)/route.done

# Hand the netlist to the layout flow with a constraints file that sources the committed one, so that
# the flow's SDC keeps its own folder and its port budgets
$(VARIANT_OUT)/floorplan.done: $(STAGE_STAMPS)/floorplan.sha256 $(call forced,$(FLOORPLAN_STEPS))
	@mkdir -p $(ORFS_RESULTS)
	$(if $(filter $(FROM),$(FLOORPLAN_STEPS)),,cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v)
	$(if $(filter $(FROM),$(FLOORPLAN_STEPS)),,echo "source $(abspath $(SYNTH_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc)
	$(if $(filter $(FROM),$(FLOORPLAN_STEPS)),,$(ORFS) do-1_synth)
	$(ORFS) $(addprefix do-,$(call steps_from,$(FLOORPLAN_STEPS)))
	@touch $@
	@echo "$$(date -u +%FT%TZ) floorplan: $(ORFS_RESULTS)/2_floorplan.odb" >> $(STATUS)

$(VARIANT_OUT)/place.done: $(STAGE_STAMPS)/place.sha256 $(call forced,$(PLACE_STEPS))
	$(ORFS) $(addprefix do-,$(call steps_from,$(PLACE_STEPS)))
	@touch $(VARIANT_OUT)/global_place.done $@
	@echo "$$(date -u +%FT%TZ) place: $$(tr '\n' ' ' < $(ORFS_REPORTS)/3_place_summary.txt)" >> $(STATUS)

$(VARIANT_OUT)/cts.done: $(STAGE_STAMPS)/cts.sha256 $(call forced,$(CTS_STEPS))
	$(ORFS) $(addprefix do-,$(call steps_from,$(CTS_STEPS)))
	@touch $@
	@echo "$$(date -u +%FT%TZ) cts: $$(tr '\n' ' ' < $(ORFS_REPORTS)/4_cts_summary.txt)" >> $(STATUS)

$(VARIANT_OUT)/grt.done: $(STAGE_STAMPS)/grt.sha256 $(call forced,$(GRT_STEPS))
	$(ORFS) $(addprefix do-,$(GRT_STEPS))
	@touch $@
	@echo "$$(date -u +%FT%TZ) grt: $$(tr '\n' ' ' < $(ORFS_REPORTS)/5_1_grt_summary.txt)" >> $(STATUS)

$(VARIANT_OUT)/route.done: $(STAGE_STAMPS)/route.sha256 $(call forced,$(ROUTE_STEPS))
	$(ORFS) $(addprefix do-,$(call steps_from,$(ROUTE_STEPS)))
	@touch $@
	@echo "$$(date -u +%FT%TZ) route: $$(tr '\n' ' ' < $(ORFS_REPORTS)/5_2_route_summary.txt)" >> $(STATUS)

# The final report writes the DEF from the routed database before it extracts, and KLayout then merges
# the cells' layouts into the GDS
$(VARIANT_OUT)/final.done: $(STAGE_STAMPS)/final.sha256 $(call forced,$(FINAL_STEPS))
	$(ORFS) $(addprefix do-,$(call steps_from,$(FINAL_STEPS)))
	$(MAKE) --no-print-directory check-cells CELLS_DB=$(ORFS_RESULTS)/6_final.odb
	@touch $@
	@echo "$$(date -u +%FT%TZ) final: $$(tr '\n' ' ' < $(ORFS_REPORTS)/6_final_summary.txt)" >> $(STATUS)

# Layout picture, drawn from the final DEF by OpenROAD without a window
PICTURE := $(VARIANT_OUT)/layout.png
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)
STAMP_INPUTS_picture := $(ORFS_RESULTS)/6_final.def flow/scripts/picture.tcl
$(STAGE_STAMPS)/picture.sha256: $(VARIANT_OUT)/final.done

picture: $(PICTURE)

$(PICTURE): $(STAGE_STAMPS)/picture.sha256
	PICTURE_LEFS="$(PLATFORM_TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_MACRO_LEF)" \
	PICTURE_DEF=$(ORFS_RESULTS)/6_final.def PICTURE_WIDTH=$(or $(PICTURE_WIDTH),420) PICTURE_FILE=$@ \
	$(PICTURE_RUN) flow/scripts/picture.tcl > $(VARIANT_OUT)/picture.log 2>&1 || { tail -5 $(VARIANT_OUT)/picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "picture: $@, $$size bytes"; \
	if [ $$size -ge 300000 ]; then echo "picture: over 300 KB, draw it narrower"; rm -f $@; exit 1; fi

# Sign-off: the compact flow, the sign-off command on its layout, then the project's own checks on it,
# the equivalence of its routed netlist with the RTL last. Release 1.0's own checks are listed in
# SIGNOFF_CHECKS.
SIGNOFF_CHECKS ?= check-cells check-vt-share scan-shift fourstate layer-rc-check stage-guards

signoff:
	$(MAKE) --no-print-directory final VARIANT=compact
	@echo "$$(date -u +%FT%TZ) signoff: whole run of the compact layout started" >> $(FLOW_OUT)/compact/STATUS.txt
	signoff run signoff/$(TOP)_compact.toml
	$(compact_checks)
	$(MAKE) --no-print-directory final-equivalence VARIANT=compact EQUIV_THREADS=$(THREADS)

# Release: the whole sign-off run with the release bars, where nothing may stay open, then the
# project's own checks, then the views and their check
RELEASE_CORES ?= 14
RELEASE_OUT := build/signoff/release

release: $(VARIANT_OUT)/final.done
	@echo "$$(date -u +%FT%TZ) release: whole run with the release bars started" >> $(STATUS)
	signoff run signoff/$(TOP).toml --release -j $(RELEASE_CORES) --out $(RELEASE_OUT)
	@for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || exit 1; done
	$(MAKE) --no-print-directory views
	@echo "$$(date -u +%FT%TZ) release: sign-off, own checks and views passed" >> $(STATUS)
	@echo "release: sign-off with the release bars, $(words $(SIGNOFF_CHECKS)) own checks and the views passed"

# Every cell of a layout on the approved list, or a macro, tap, filler or decap
CELLS_DB ?= $(ORFS_RESULTS)/6_final.odb
CELLS_RUN = CHECK_DB=$(CELLS_DB) $(PNR_RUN) tests/flow/check_cells.tcl

check-cells: $(PLATFORM_MK)
	CHECK_LIST=$(PLATFORM_APPROVED) $(CELLS_RUN)

# Run the check against the list without the scan flop that the design uses most, which it must refuse
check-cells-rejects: $(PLATFORM_MK)
	@grep -v '^SDFHx1_ASAP7_75t_R$$' $(PLATFORM_APPROVED) > $(FLOW_OUT)/cells_rejects_list.txt
	@if CHECK_LIST=$(FLOW_OUT)/cells_rejects_list.txt $(CELLS_RUN); then \
	    echo "check-cells-rejects: the check passed a layout with cells off the list"; exit 1; \
	else \
	    echo "check-cells-rejects: the layout was refused, as it must be"; \
	fi

# Pass any other target to the layout flow, which then never redoes synthesis
orfs:
	$(ORFS) $(ORFS_TARGET)

# ---------------------------------------------------------------------------------------------------
# CI: the flow through global placement, its gate, and the floorplan check

GATE_DB := $(ORFS_RESULTS)/3_3_place_gp.odb
CHECK_DB ?= $(GATE_DB)

$(VARIANT_OUT)/global_place.done: $(STAGE_STAMPS)/place.sha256 $(call forced,$(PLACE_STEPS))
	$(ORFS) $(addprefix do-,$(call steps_from,$(wordlist 1,3,$(PLACE_STEPS))))
	@touch $@

GATE_RUN = GATE_LIBS="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB)" GATE_REPORT=$(FLOW_OUT)/gate.rpt $(PNR_RUN) flow/scripts/flow_gate.tcl
GATE_SDCS := flow/constraints/flow.sdc flow/constraints/func.sdc flow/constraints/shift.sdc

# Hold the floorplan's grid and macros, then the placed design under each mode's constraints
flow-gate: $(VARIANT_OUT)/global_place.done
	GATE_DB=$(ORFS_RESULTS)/2_floorplan.odb GATE_GRID=1 $(GATE_RUN)
	@for sdc in $(GATE_SDCS); do \
	    echo "GATE_DB=$(GATE_DB) GATE_SDC=$$sdc ... flow_gate.tcl"; \
	    GATE_DB=$(GATE_DB) GATE_SDC=$$sdc $(GATE_RUN) || exit 1; \
	done
	@echo "$$(date -u +%FT%TZ) flow-gate: passed on $(GATE_DB)" >> $(STATUS)

# The power variant takes its starting utilization from the compact set-up, which its own file includes
CHECK_UTILIZATION = $(lastword $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' flow/config.mk \
                        $(if $(filter power,$(VARIANT)),flow/compact.mk) $(FLOW_CONFIG)))
CHECK_RUN = CORE_UTILIZATION_TARGET=$(CHECK_UTILIZATION) \
            $(PNR_RUN) tests/flow/check_floorplan.tcl

check-floorplan:
	CHECK_STAGE=floorplan CHECK_DB=$(ORFS_RESULTS)/2_floorplan.odb $(CHECK_RUN)
	CHECK_STAGE=placed CHECK_DB=$(CHECK_DB) DAMAGE=$(DAMAGE) $(CHECK_RUN)

# Run the check on a damaged copy of the placed design, which it must refuse
check-floorplan-rejects:
	@if CHECK_STAGE=placed CHECK_DB=$(CHECK_DB) DAMAGE=tests/cases/bad_floorplan.tcl $(CHECK_RUN); then \
	    echo "check-floorplan-rejects: the check passed a damaged design"; exit 1; \
	else \
	    echo "check-floorplan-rejects: the damaged design was refused, as it must be"; \
	fi

# Run the gate on constraints with planted faults, which it must refuse
flow-gate-rejects:
	@if GATE_DB=$(GATE_DB) GATE_SDC=tests/cases/bad_gate.sdc $(GATE_RUN); then \
	    echo "flow-gate-rejects: the gate passed bad constraints"; exit 1; \
	else \
	    echo "flow-gate-rejects: the bad constraints were refused, as they must be"; \
	fi

# Run the gate on a compact design with one working flop unclocked beside the spare flops, whose clock
# pins it passes, which it must refuse
flow-gate-spares-rejects: $(VARIANT_OUT)/global_place.done
	@if GATE_DB=$(GATE_DB) GATE_SDC=flow/constraints/func.sdc GATE_DAMAGE=tests/cases/unclock_flop.tcl \
	    $(GATE_RUN) > $(VARIANT_OUT)/gate_spares_rejects.log 2>&1; then \
	    echo "flow-gate-spares-rejects: the gate passed an unclocked flop"; exit 1; \
	elif grep 'FAIL: func.sdc: check_setup finds' $(VARIANT_OUT)/gate_spares_rejects.log && \
	    grep -F "  $$(sed -n 's/^damage: \(.*\) disconnected$$/\1/p' $(VARIANT_OUT)/gate_spares_rejects.log)" \
	        $(FLOW_OUT)/gate_func.rpt; then \
	    echo "flow-gate-spares-rejects: the unclocked flop was refused, as it must be"; \
	else \
	    tail -5 $(VARIANT_OUT)/gate_spares_rejects.log; \
	    echo "flow-gate-spares-rejects: the gate stopped without naming the unclocked flop"; exit 1; \
	fi

ci-flow: check-cell-list check-cell-list-rejects
	$(MAKE) --no-print-directory flow-gate
	$(MAKE) --no-print-directory flow-gate-rejects
	$(MAKE) --no-print-directory flow-gate-spares-rejects
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-rejects

clean-flow:
	rm -rf $(addprefix $(FLOW_OUT)/,results logs reports objects synth stamps) $(FLOW_OUT)/*.done

# ---------------------------------------------------------------------------------------------------
# Continuous integration: the test command

include tools/equivalence.mk
include tools/equivalence_variant.mk
include tools/power.mk
include tools/glitch.mk

SIGNOFF_CONFIG_power := signoff/echo_canceller_power.toml
SIGNOFF_CONFIG := $(or $(SIGNOFF_CONFIG_$(VARIANT)),signoff/echo_canceller.toml)
SIGNOFF_CORES ?= 8
EARLY_DEF := $(ORFS_RESULTS)/3_3_place_gp.def

.PHONY: ci ci-signoff ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_$(VARIANT)

# Judge the constraints and taps of the design that the CI flow placed
ci-early: $(VARIANT_OUT)/global_place.done
	@test -f $(EARLY_DEF) || { echo "ci-early: no placed DEF at $(EARLY_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(SIGNOFF_CORES) --out build/signoff/ci_early

ci:
	@bash scripts/ci.sh

# SLVT share of the routed block, at most 28% of the instances
VT_DB ?= $(ORFS_RESULTS)/6_final.odb
VT_RUN = CHECK_DB=$(VT_DB) SLVT_LIMIT_PCT=28 $(PNR_RUN) tests/vt/check_vt_share.tcl

.PHONY: check-vt-share check-vt-share-rejects

check-vt-share:
	$(VT_RUN)

# Run the check on a copy with every cell swapped to SLVT, which it must refuse
check-vt-share-rejects:
	@if DAMAGE=tests/cases/bad_vt_share.tcl $(VT_RUN); then \
	    echo "check-vt-share-rejects: the check passed an all-SLVT design"; exit 1; \
	else \
	    echo "check-vt-share-rejects: the all-SLVT design was refused, as it must be"; \
	fi

# ---------------------------------------------------------------------------------------------------
# Scan shift and four-state simulation

.PHONY: scan-shift scan-shift-rejects fourstate fourstate-rejects

FINAL_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_REPORT := $(VARIANT_OUT)/scan_chains.rpt

# Scan shift through every chain of the routed netlist
scan-shift: $(VARIANT_OUT)/final.done
	tclsh tests/scan/run_scan.tcl $(FINAL_NETLIST) $(SCAN_REPORT) build/scan

# Run the scan check on a netlist with two links swapped, which it must refuse
scan-shift-rejects: $(VARIANT_OUT)/final.done
	tclsh tests/cases/swap_scan_links.tcl $(FINAL_NETLIST) $(SCAN_REPORT) build/scan_damaged/6_final.v
	@if tclsh tests/scan/run_scan.tcl build/scan_damaged/6_final.v $(SCAN_REPORT) build/scan_damaged; then \
	    echo "scan-shift-rejects: the scan check passed a netlist with swapped links"; exit 1; \
	else \
	    echo "scan-shift-rejects: the swapped links were found, as they must be"; \
	fi

# Four-state simulation of the RTL from an unknown start through both resets. The power variant's RTL is
# the frozen RTL with its own units from rtl/power/ in their place.
ifeq ($(RTL_DESIGN),design.json)
fourstate:
	tclsh tests/fourstate/run_fourstate.tcl rtl build/fourstate
else
fourstate:
	@rm -rf build/fourstate_$(VARIANT) && mkdir -p build/fourstate_$(VARIANT)/rtl
	cp rtl/*.sv build/fourstate_$(VARIANT)/rtl/
	cp $(filter rtl/$(VARIANT)/%,$(RTL_SOURCES)) build/fourstate_$(VARIANT)/rtl/
	tclsh tests/fourstate/run_fourstate.tcl build/fourstate_$(VARIANT)/rtl build/fourstate_$(VARIANT)
endif

# Run the four-state check on RTL whose tap registers have no reset, which it must refuse
fourstate-rejects:
	tclsh tests/cases/remove_tap_reset.tcl build/fourstate_damaged/rtl
	@if tclsh tests/fourstate/run_fourstate.tcl build/fourstate_damaged/rtl build/fourstate_damaged; then \
	    echo "fourstate-rejects: the four-state check passed RTL without a tap reset"; exit 1; \
	else \
	    echo "fourstate-rejects: the missing reset was found, as it must be"; \
	fi

# ---------------------------------------------------------------------------------------------------
# Views of the routed block for the chip

.PHONY: views views-check views-check-rejects views-arcs views-hold-check views-hold-check-rejects

VIEWS_FROM ?= $(ORFS_RESULTS)
VIEWS_OUT ?= build/views
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := ss tt ff
views_models = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(TOP)_$(1)_$(corner).lib)
VIEWS_FILES := $(addprefix $(VIEWS_OUT)/$(TOP),.gds .lef .v $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
                 $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) \
               $(foreach mode,$(VIEWS_MODES),$(call views_models,$(mode)))
VIEWS_STATUS := $(VIEWS_OUT)/STATUS.txt
VIEWS_RAW := $(VIEWS_WORK)/raw
VIEWS_MARGINS := $(VIEWS_WORK)/margins

ifneq ($(filter views%,$(MAKECMDGOALS)),)
ifeq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
include $(PLATFORM_MK)
endif
endif

VIEWS_LIBS_ss = $(PLATFORM_LIBS_SS)
VIEWS_LIBS_tt = $(PLATFORM_LIBS_TT)
VIEWS_LIBS_ff = $(PLATFORM_LIBS_FF)
VIEWS_RUN = VIEWS_DB=$(abspath $(VIEWS_FROM)/6_final.odb) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
            VIEWS_RAW=$(abspath $(VIEWS_RAW)) $(PNR_RUN) $(abspath flow/scripts/views.tcl)

# Hash the layout, so that the views are written again when it changes. A views folder keeps the layout
# folder that it was first written from, and refuses another, so that a later target on the folder that
# leaves out VIEWS_FROM cannot write another layout's views into it.
VIEWS_LAYOUT := $(VIEWS_WORK)/layout.sha256
VIEWS_SOURCE := $(VIEWS_WORK)/layout_folder.txt
$(VIEWS_LAYOUT): FORCE
	@mkdir -p $(VIEWS_WORK)
	@if [ -f $(VIEWS_SOURCE) ] && [ "$$(cat $(VIEWS_SOURCE))" != "$(abspath $(VIEWS_FROM))" ]; then \
	    echo "views: FAIL, $(VIEWS_OUT) holds the views of $$(cat $(VIEWS_SOURCE)), not of $(abspath $(VIEWS_FROM)):" \
	        "name VIEWS_FROM, or another VIEWS_OUT"; exit 1; \
	fi
	@echo "$(abspath $(VIEWS_FROM))" > $(VIEWS_SOURCE)
	@flow/stamp.sh $@ $(addprefix $(VIEWS_FROM)/6_final.,odb def gds v)

views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views-check
	@echo "$$(date -u +%FT%TZ) views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT) from $(VIEWS_FROM)" >> $(VIEWS_STATUS)

$(VIEWS_OUT)/$(TOP).gds: $(VIEWS_LAYOUT)
	cp $(VIEWS_FROM)/6_final.gds $@

$(VIEWS_OUT)/$(TOP).v: $(VIEWS_LAYOUT)
	cp $(VIEWS_FROM)/6_final.v $@

# The constraints of each mode, as sign-off reads them
$(VIEWS_OUT)/$(TOP)_%.sdc: flow/constraints/%.sdc
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/$(TOP).lef: $(VIEWS_LAYOUT) flow/scripts/views.tcl
	@mkdir -p $(VIEWS_WORK)
	cd $(VIEWS_WORK) && VIEWS_CORNER=abstract $(VIEWS_RUN) > abstract.log 2>&1 || { tail -20 abstract.log; exit 1; }
	@echo "$$(date -u +%FT%TZ) views: $@, $$(grep -c '^ *PIN ' $@) pins" >> $(VIEWS_STATUS)

# Write the timing models without the input drive, because the model would otherwise count the clock
# port's driving cell into every arc
$(VIEWS_WORK)/%_model.sdc: flow/constraints/%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^ *set_driving_cell /d' $< > $@

# OpenRCX, in OpenROAD, on the final DEF, with the kit's one set of rules for every corner. The router's
# own extraction read 10% more capacitance on run 19, and sign-off extracts with OpenRCX.
$(VIEWS_WORK)/openrcx.spef: $(VIEWS_LAYOUT) flow/scripts/rc_extract.tcl $(PLATFORM_MK)
	@mkdir -p $(VIEWS_WORK)
	RC_LEFS="$(PLATFORM_TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_MACRO_LEF)" \
	RC_DEF=$(VIEWS_FROM)/6_final.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RC_SPEF=$@ \
	openroad -exit -no_init -threads $(THREADS) flow/scripts/rc_extract.tcl > $(VIEWS_WORK)/openrcx.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/openrcx.log; exit 1; }

$(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_WORK)/openrcx.spef
	cp $< $@

# Each mode and corner has a session of its own, because with several corners loaded the fast model
# would get the slow clock-to-output
define views_model
@mkdir -p $(VIEWS_RAW)
cd $(VIEWS_WORK) && VIEWS_MODE=$(views_mode) VIEWS_CORNER=$* VIEWS_SDC=$(abspath $<) \
VIEWS_LIBS="$(VIEWS_LIBS_$*) $(PLATFORM_MACRO_LIB)" VIEWS_SPEF=$(abspath $(VIEWS_OUT)/$(TOP)_$*.spef) \
$(VIEWS_RUN) > $(views_mode)_$*.log 2>&1 || { tail -20 $(views_mode)_$*.log; exit 1; }
@grep '^worst slack' $(VIEWS_WORK)/$(views_mode)_$*.log
@echo "$$(date -u +%FT%TZ) views: $(views_mode) $* model, $$(grep '^worst slack' $(VIEWS_WORK)/$(views_mode)_$*.log | tr '\n' ' ')" \
    >> $(VIEWS_STATUS)
endef
views_mode = $(patsubst %_model.sdc,%,$(<F))
VIEWS_MODEL_INPUTS = $(VIEWS_LAYOUT) $(VIEWS_OUT)/$(TOP)_%.spef flow/scripts/views.tcl $(PLATFORM_MK)

$(VIEWS_RAW)/$(TOP)_func_%.lib: $(VIEWS_WORK)/func_model.sdc $(VIEWS_MODEL_INPUTS)
	$(views_model)

$(VIEWS_RAW)/$(TOP)_shift_%.lib: $(VIEWS_WORK)/shift_model.sdc $(VIEWS_MODEL_INPUTS)
	$(views_model)

# Compare each raw model with the block on min paths at every port, then raise its hold checks and
# lower its early clock-to-output arcs wherever it was looser. The router's model shows a long input
# wire as a lumped pin load and keeps the wire's delay inside the check as well, so its hold checks
# were up to 10 ps looser than the flat block.
$(VIEWS_MARGINS)/%.rows: $(VIEWS_WORK)/arcs_all/%_min.block $(VIEWS_RAW)/$(TOP)_%.lib
	@mkdir -p $(VIEWS_MARGINS)
	ARCS_SIDE=model ARCS_MODEL=$(VIEWS_RAW)/$(TOP)_$*.lib ARCS_ROWS=$@ ARCS_BLOCK=$< \
	$(VIEWS_ARCS_ENV) ARCS_DELAY=min ARCS_PORTS=all $(VIEWS_ARCS_STA) > $(VIEWS_MARGINS)/$*.log 2>&1 \
	    || { tail -20 $(VIEWS_MARGINS)/$*.log; exit 1; }

$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_RAW)/$(TOP)_%.lib $(VIEWS_MARGINS)/%.rows flow/scripts/views_margins.py
	python3 flow/scripts/views_margins.py $(VIEWS_RAW)/$(TOP)_$*.lib $(VIEWS_MARGINS)/$*.rows $@
	@echo "$$(date -u +%FT%TZ) views: $* margins, $$(grep -c ' hold [0-9.]*$$' $@) hold and $$(grep -c ' early clock to output [0-9.]*$$' $@) early arcs" \
	    >> $(VIEWS_STATUS)

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
              $(VIEWS_RAW)/$(TOP)_$(mode)_$(corner).lib $(VIEWS_MARGINS)/$(mode)_$(corner).rows \
              $(VIEWS_WORK)/arcs_all/$(mode)_$(corner)_min.block))

VIEWS_CHECK_RUN = VIEWS_TOP=$(TOP) VIEWS_NETLIST=$(VIEWS_OUT)/$(TOP).v VIEWS_LEF=$(VIEWS_OUT)/$(TOP).lef \
                  VIEWS_KIT_ss="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB)" VIEWS_KIT_tt="$(PLATFORM_LIBS_TT) $(PLATFORM_MACRO_LIB)" \
                  VIEWS_KIT_ff="$(PLATFORM_LIBS_FF) $(PLATFORM_MACRO_LIB)" VIEWS_WORK=$(VIEWS_WORK) \
                  sta -no_init -no_splash -threads 4 -exit flow/scripts/views_check.tcl

# Load each mode's models with the kit's libraries and time a small top that holds the block, in that
# mode, at every corner
views-check:
	@mkdir -p $(VIEWS_WORK)
	@VIEWS_MODE=func VIEWS_SDC=$(VIEWS_OUT)/$(TOP)_func.sdc VIEWS_MODELS="$(call views_models,func)" $(VIEWS_CHECK_RUN)
	@VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_OUT)/$(TOP)_shift.sdc VIEWS_MODELS="$(call views_models,shift)" $(VIEWS_CHECK_RUN)

# Run the check with the slow model relabelled as the fast one, and again with the fast functional
# model relabelled as the fast shift one. It must refuse each, and for the planted reason.
VIEWS_REJECTS := $(VIEWS_WORK)/rejects

views-check-rejects:
	@mkdir -p $(VIEWS_REJECTS)
	sed 's/^library ($(TOP)_func_ss)/library ($(TOP)_func_ff)/' $(VIEWS_OUT)/$(TOP)_func_ss.lib \
	    > $(VIEWS_REJECTS)/$(TOP)_func_ff.lib
	@if VIEWS_MODE=func VIEWS_SDC=$(VIEWS_OUT)/$(TOP)_func.sdc \
	    VIEWS_MODELS="$(VIEWS_OUT)/$(TOP)_func_ss.lib $(VIEWS_OUT)/$(TOP)_func_tt.lib $(VIEWS_REJECTS)/$(TOP)_func_ff.lib" \
	    $(VIEWS_CHECK_RUN) > $(VIEWS_REJECTS)/corner.log 2>&1; then \
	    echo "views-check-rejects: the check passed a slow model given as the fast one"; exit 1; \
	elif grep 'FAIL .*does not fall from ss to ff' $(VIEWS_REJECTS)/corner.log; then \
	    echo "views-check-rejects: the slow model given as the fast one was refused, as it must be"; \
	else \
	    tail -20 $(VIEWS_REJECTS)/corner.log; \
	    echo "views-check-rejects: the check stopped on the misplaced corner without naming it"; exit 1; \
	fi
	sed 's/^library ($(TOP)_func_ff)/library ($(TOP)_shift_ff)/' $(VIEWS_OUT)/$(TOP)_func_ff.lib \
	    > $(VIEWS_REJECTS)/$(TOP)_shift_ff.lib
	@if VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_OUT)/$(TOP)_shift.sdc \
	    VIEWS_MODELS="$(VIEWS_OUT)/$(TOP)_shift_ss.lib $(VIEWS_OUT)/$(TOP)_shift_tt.lib $(VIEWS_REJECTS)/$(TOP)_shift_ff.lib" \
	    $(VIEWS_CHECK_RUN) > $(VIEWS_REJECTS)/mode.log 2>&1; then \
	    echo "views-check-rejects: the check passed a functional model given as a shift one"; exit 1; \
	elif grep 'FAIL .*scan_en' $(VIEWS_REJECTS)/mode.log; then \
	    echo "views-check-rejects: the functional model given as a shift one was refused, as it must be"; \
	else \
	    tail -20 $(VIEWS_REJECTS)/mode.log; \
	    echo "views-check-rejects: the check stopped on the misplaced mode without naming it"; exit 1; \
	fi

# Compare a few port arcs of each mode's models at SS (setup) and FF (hold) with the block's own timing,
# on the views' netlist, parasitics and constraints
# VIEWS_ARCS_PORTS = all compares every port that the constraints time, in place of the probe ports, and
# VIEWS_ARCS_DELAYS names the corners and path delays: setup at SS and hold at FF unless told. Each row
# ends with the model's optimism against the block in ps, positive where the model is looser.
VIEWS_ARCS_PORTS ?= probes
VIEWS_ARCS_DELAYS ?= ss_max ff_min
VIEWS_ARCS := $(VIEWS_WORK)/arcs_$(VIEWS_ARCS_PORTS)
VIEWS_ARCS_ROWS := $(foreach mode,$(VIEWS_MODES),$(foreach run,$(VIEWS_ARCS_DELAYS),$(VIEWS_ARCS)/$(mode)_$(run).rows))
arcs_name = $(notdir $*)
arcs_mode = $(word 1,$(subst _, ,$(arcs_name)))
arcs_corner = $(word 2,$(subst _, ,$(arcs_name)))
arcs_delay = $(word 3,$(subst _, ,$(arcs_name)))
arcs_ports = $(patsubst %/,%,$(dir $*))
VIEWS_ARCS_ENV = ARCS_TOP=$(TOP) ARCS_MODE=$(arcs_mode) ARCS_CORNER=$(arcs_corner) ARCS_NETLIST=$(VIEWS_OUT)/$(TOP).v \
                 ARCS_LIBS="$(VIEWS_LIBS_$(arcs_corner)) $(PLATFORM_MACRO_LIB)"
VIEWS_ARCS_STA = sta -no_init -no_splash -threads 4 -exit flow/scripts/views_arcs.tcl
VIEWS_ARCS_RUN = $(VIEWS_ARCS_ENV) ARCS_DELAY=$(arcs_delay) ARCS_PORTS=$(arcs_ports) $(VIEWS_ARCS_STA)
VIEWS_MODEL_FILES := $(foreach mode,$(VIEWS_MODES),$(call views_models,$(mode)))
VIEWS_BLOCK_INPUTS := $(addprefix $(VIEWS_OUT)/$(TOP),.v $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
                        $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) flow/scripts/views_arcs.tcl

.SECONDARY: $(VIEWS_ARCS_ROWS:.rows=.block)

views-arcs: $(VIEWS_ARCS_ROWS)
	@cat $^ > $(VIEWS_ARCS)/arcs.txt
	@column -t -s "$$(printf '\t')" $(VIEWS_ARCS)/arcs.txt

# The block's own figures, which the models do not change. The stem is the ports' folder and the
# mode, corner and delay, such as all/func_ff_min.
$(VIEWS_WORK)/arcs_%.block: $(VIEWS_BLOCK_INPUTS)
	@mkdir -p $(@D)
	ARCS_SIDE=block ARCS_SPEF=$(VIEWS_OUT)/$(TOP)_$(arcs_corner).spef ARCS_SDC=$(VIEWS_OUT)/$(TOP)_$(arcs_mode).sdc \
	ARCS_BLOCK=$@ $(VIEWS_ARCS_RUN) > $(VIEWS_WORK)/arcs_$*_block.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/arcs_$*_block.log; exit 1; }

$(VIEWS_WORK)/arcs_%.rows: $(VIEWS_WORK)/arcs_%.block $(VIEWS_MODEL_FILES)
	ARCS_SIDE=model ARCS_MODEL=$(VIEWS_OUT)/$(TOP)_$(arcs_mode)_$(arcs_corner).lib ARCS_ROWS=$@ ARCS_BLOCK=$< \
	$(VIEWS_ARCS_RUN) > $(VIEWS_WORK)/arcs_$*_model.log 2>&1 || { tail -20 $(VIEWS_WORK)/arcs_$*_model.log; exit 1; }

# Fail where a hold check or an early clock-to-output arc of a model is looser than the block by more
# than 1 ps, at every port in both modes at SS, TT and FF
VIEWS_HOLD_ROWS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arcs_all/$(mode)_$(corner)_min.rows))

views-hold-check: $(VIEWS_HOLD_ROWS)
	python3 flow/scripts/views_hold_check.py $^

# Loosen the hold check of rx_valid in the fast functional model by 6 ps and compare it again. The
# check must refuse it, and for that port.
VIEWS_HOLD_REJECTS := $(VIEWS_WORK)/hold_rejects

views-hold-check-rejects: $(VIEWS_HOLD_ROWS)
	@mkdir -p $(VIEWS_HOLD_REJECTS)
	python3 flow/scripts/views_margins.py --loosen rx_valid 6 $(VIEWS_OUT)/$(TOP)_func_ff.lib \
	    $(VIEWS_HOLD_REJECTS)/$(TOP)_func_ff.lib
	ARCS_SIDE=model ARCS_MODEL=$(VIEWS_HOLD_REJECTS)/$(TOP)_func_ff.lib ARCS_ROWS=$(VIEWS_HOLD_REJECTS)/func_ff_min.rows \
	ARCS_BLOCK=$(VIEWS_WORK)/arcs_all/func_ff_min.block ARCS_TOP=$(TOP) ARCS_MODE=func ARCS_CORNER=ff ARCS_DELAY=min \
	ARCS_PORTS=all ARCS_NETLIST=$(VIEWS_OUT)/$(TOP).v ARCS_LIBS="$(VIEWS_LIBS_ff) $(PLATFORM_MACRO_LIB)" \
	$(VIEWS_ARCS_STA) > $(VIEWS_HOLD_REJECTS)/model.log 2>&1 || { tail -20 $(VIEWS_HOLD_REJECTS)/model.log; exit 1; }
	@if python3 flow/scripts/views_hold_check.py $(filter-out %/func_ff_min.rows,$^) \
	    $(VIEWS_HOLD_REJECTS)/func_ff_min.rows > $(VIEWS_HOLD_REJECTS)/check.log 2>&1; then \
	    echo "views-hold-check-rejects: the check passed a model with a loosened hold check"; exit 1; \
	elif grep 'FAIL func ff rx_valid hold' $(VIEWS_HOLD_REJECTS)/check.log; then \
	    echo "views-hold-check-rejects: the loosened hold check of rx_valid was refused, as it must be"; \
	else \
	    tail -20 $(VIEWS_HOLD_REJECTS)/check.log; \
	    echo "views-hold-check-rejects: the check stopped without naming the loosened port"; exit 1; \
	fi

# ---------------------------------------------------------------------------------------------------
# Layer RC table, fitted to OpenRCX extraction of a routed run and checked on the final run

.PHONY: layer-rc-data layer-rc-fit layer-rc-check layer-rc-check-rejects layer-rc-fit-compact layer-rc-resistance-rejects

RC_OUT := $(VARIANT_OUT)/rc
RC_RUN ?= the current run
RC_SCRIPT := scripts/layer_rc.py
RC_LEFS = $(PLATFORM_TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_MACRO_LEF)
RC_ARGS = --grt $(ORFS_RESULTS)/rc_global_routing --place $(ORFS_RESULTS)/rc_placement \
          --extracted $(RC_OUT)/extracted.spef

ifneq ($(filter layer-rc%,$(MAKECMDGOALS)),)
ifeq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
include $(PLATFORM_MK)
endif
endif

# OpenRCX, in OpenROAD, on the final DEF; the estimates were written by placement and global routing
layer-rc-data: $(VARIANT_OUT)/final.done
	@mkdir -p $(RC_OUT)
	RC_LEFS="$(RC_LEFS)" RC_DEF=$(ORFS_RESULTS)/6_final.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	RC_SPEF=$(RC_OUT)/extracted.spef openroad -exit -no_init -threads $(THREADS) flow/scripts/rc_extract.tcl \
	    > $(RC_OUT)/extract.log 2>&1 || { tail -20 $(RC_OUT)/extract.log; exit 1; }
	@tail -1 $(RC_OUT)/extract.log

# Write a new table from the current run (by hand, with RC_RUN naming the run); the kit's table gives
# M1 and the vias' ratios
layer-rc-fit: layer-rc-data
	python3 $(RC_SCRIPT) fit $(RC_ARGS) --kit $(KIT)/setRC.tcl --table $(LAYER_RC) --run "$(RC_RUN)"

# Estimated against extracted capacitance, within 5% on every routing layer and at placement. The
# compact layout's table is also held to 10% on each routing layer's resistance.
RC_CHECK_ARGS_compact := --resistance-tolerance 10
RC_CHECK_ARGS_power := --resistance-tolerance 10

layer-rc-check: layer-rc-data
	python3 $(RC_SCRIPT) check $(RC_ARGS) $(RC_CHECK_ARGS_$(VARIANT)) --run "$(RC_RUN)" --report $(RC_OUT)/check.rpt

# Write the compact layout's table (by hand): resistance fitted on run 20 of the 1.x outline with the
# kit's via values, and the placement wire's capacitance on runs 20 and 24 of both outlines, with run
# 24's estimates and extraction copied into build/runs/run24
RC_BASE_ARGS = --grt $(BASE_RESULTS)/rc_global_routing --place $(BASE_RESULTS)/rc_placement \
               --extracted $(FLOW_OUT)/rc/extracted.spef
RC_RUN24 := build/runs/run24

layer-rc-fit-compact:
	python3 $(RC_SCRIPT) fit-resistance $(RC_BASE_ARGS) --kit $(KIT)/setRC.tcl --run-table $(LAYER_RC) \
	    --table flow/layer_rc_compact.tcl --run "run 20" \
	    --placement-from "run 20:$(BASE_RESULTS):$(FLOW_OUT)/rc/extracted.spef" \
	    --placement-from "run 24:$(RC_RUN24)/results:$(RC_RUN24)/extracted.spef"

# Estimate run 20 again with the compact table whose M4 resistance is halved, which the resistance check
# must refuse
layer-rc-resistance-rejects:
	@if python3 $(RC_SCRIPT) check $(RC_BASE_ARGS) --table tests/cases/bad_layer_rc_resistance.tcl \
	    --run-table $(LAYER_RC) --resistance-tolerance 10 --run "bad table"; then \
	    echo "layer-rc-resistance-rejects: the check passed a table with M4 resistance halved"; exit 1; \
	else \
	    echo "layer-rc-resistance-rejects: the bad table was refused, as it must be"; \
	fi

# Estimate the global routes again from their guides with a table whose M4 capacitance is 20% low,
# which the check must refuse
layer-rc-check-rejects: layer-rc-data
	RC_MODE=global_routing RC_DB=$(ORFS_RESULTS)/5_1_grt.odb RC_GUIDES=$(ORFS_RESULTS)/route.guide \
	RC_TABLE=$(abspath tests/cases/bad_layer_rc.tcl) RC_OUT=$(RC_OUT)/rejects RC_LIBS="$(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB)" \
	$(PNR_RUN) flow/scripts/rc_estimates.tcl > $(RC_OUT)/rejects.log 2>&1 || { tail -20 $(RC_OUT)/rejects.log; exit 1; }
	@if python3 $(RC_SCRIPT) check --grt $(RC_OUT)/rejects --place $(ORFS_RESULTS)/rc_placement \
	    --extracted $(RC_OUT)/extracted.spef --run "bad table"; then \
	    echo "layer-rc-check-rejects: the check passed a table with M4 20% low"; exit 1; \
	else \
	    echo "layer-rc-check-rejects: the bad table was refused, as it must be"; \
	fi

# ---------------------------------------------------------------------------------------------------
# Stage guards: the slack that placement, the clock tree and global routing must each show

.PHONY: stage-guards stage-guards-rejects

GUARDS_compact := flow/stage_guards_compact.txt
GUARDS_power := flow/stage_guards_compact.txt
GUARDS := $(or $(GUARDS_$(VARIANT)),flow/stage_guards.txt)
GUARDS_RUN = python3 scripts/stage_guards.py --guards $(GUARDS)

stage-guards: $(VARIANT_OUT)/final.done
	$(GUARDS_RUN) --reports $(ORFS_REPORTS) --report $(VARIANT_OUT)/stage_guards.rpt

# Run the check on copies of the summaries whose clock-tree setup slack lies 1 ps below its guard,
# which it must refuse
stage-guards-rejects: $(VARIANT_OUT)/final.done
	@rm -rf $(VARIANT_OUT)/guards_damaged && mkdir -p $(VARIANT_OUT)/guards_damaged
	cp $(ORFS_REPORTS)/*_summary.txt $(VARIANT_OUT)/guards_damaged/
	python3 tests/cases/lower_cts_setup.py $(GUARDS) $(VARIANT_OUT)/guards_damaged/4_cts_summary.txt
	@if $(GUARDS_RUN) --reports $(VARIANT_OUT)/guards_damaged; then \
	    echo "stage-guards-rejects: the check passed a clock tree below its setup guard"; exit 1; \
	else \
	    echo "stage-guards-rejects: the stage below its guard was refused, as it must be"; \
	fi

# ---------------------------------------------------------------------------------------------------
# Mutant proofs: survivors of the mutant check proved equal in function to the RTL

.PHONY: mutant-proofs mutant-proofs-rejects

MUTANT_WORK := build/mutants_work/proofs
MUTANT_PROOFS = python3 tests/mutants/run_proofs.py

# Every proof in tests/mutants/proofs.txt must be decided as equal
mutant-proofs:
	$(MUTANT_PROOFS) --work $(MUTANT_WORK)

# Run each proof's set-up on a planted mutant that the testbench catches. Only a difference found by
# the proof passes, so an equal or undecided answer fails.
MUTANT_PLANTED := canceller_residual_low_bit7:mutant_canceller_residual_high \
                  restart_count_bit5:mutant_activity_stage4_reset \
                  coarse_bound_group1:mutant_transfer_control_kept \
                  commit_count_bit2:mutant_count_bit2_control_kept

mutant-proofs-rejects:
	@for pair in $(MUTANT_PLANTED); do \
	    proof=$${pair%%:*}; planted=$${pair##*:}; \
	    $(MUTANT_PROOFS) --work $(MUTANT_WORK)/rejects/$$proof --planted tests/cases/$$planted.patch --like $$proof; \
	    code=$$?; \
	    if [ $$code -eq 1 ]; then \
	        echo "mutant-proofs-rejects: $$planted was refused by the $$proof set-up, as it must be"; \
	    else \
	        echo "mutant-proofs-rejects: FAILED, the $$proof set-up gave exit $$code on $$planted, not 1"; \
	        exit 1; \
	    fi; \
	done

# ---------------------------------------------------------------------------------------------------
# ECO on the routed layout of release 1.0: delay cells for hold and spare gates, in a layout variant of
# its own, so that the stages above still build release 1.0 unchanged

.PHONY: eco eco-endpoints eco-hold-list eco-spare-table

ECO_VARIANT := eco
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_OUT := build/eco
ECO_CHANGES ?= eco/changes/hold.txt eco/changes/spares.txt
ECO_LIBS = $(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB)

ifneq ($(filter eco%,$(MAKECMDGOALS)),)
ifeq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
include $(PLATFORM_MK)
endif
endif

# Hold endpoints below 20 ps of a routed layout, in one session for each mode and corner, with the added
# delay of each delay cell measured at the worst scan link
ECO_FROM ?= $(BASE_RESULTS)
ECO_ENDPOINTS ?= $(ECO_OUT)/endpoints
ECO_DELAY_CELLS := HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ECO_LIBS_ss = $(PLATFORM_LIBS_SS)
ECO_LIBS_tt = $(PLATFORM_LIBS_TT)
ECO_LIBS_ff = $(PLATFORM_LIBS_FF)
ECO_TABLES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(ECO_ENDPOINTS)/$(mode)_$(corner).tsv))
endpoint_mode = $(word 1,$(subst _, ,$*))
endpoint_corner = $(word 2,$(subst _, ,$*))

eco-endpoints: $(ECO_TABLES)

$(ECO_ENDPOINTS)/%.tsv: $(ECO_FROM)/6_final.odb $(ECO_FROM)/6_final_openrcx.spef eco/hold_endpoints.tcl tools/pnr_hooks.tcl
	@mkdir -p $(ECO_ENDPOINTS)
	ECO_MODE=$(endpoint_mode) ECO_CORNER=$(endpoint_corner) ECO_SLACK_LIMIT_PS=20 \
	ECO_LIBS="$(ECO_LIBS_$(endpoint_corner)) $(PLATFORM_MACRO_LIB)" ECO_DB=$(abspath $(ECO_FROM)/6_final.odb) \
	ECO_SPEF=$(abspath $(ECO_FROM)/6_final_openrcx.spef) ECO_SDC=$(abspath flow/constraints/$(endpoint_mode).sdc) \
	ECO_OUT=$(abspath $@) ECO_CELLS_OUT=$(abspath $(@:.tsv=_cells.tsv)) ECO_DELAY_CELLS="$(ECO_DELAY_CELLS)" \
	TOOL_HOOKS=$(abspath tools/pnr_hooks.tcl) $(PNR_RUN) eco/hold_endpoints.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	@grep '^hold endpoints: [0-9]' $(@:.tsv=.log)

# Write the committed hold list from the endpoints of release 1.0 (by hand, when the layout it starts
# from changes)
eco-hold-list: $(ECO_TABLES)
	python3 eco/hold_fixes.py $(ECO_ENDPOINTS) --cells $(ECO_DELAY_CELLS) --list eco/changes/hold.txt \
	    --summary $(ECO_OUT)/hold_summary.txt --source "release 1.0"

# Apply the change lists to the routed database of release 1.0, then let the final report and the GDS
# merge run on the result as on any other variant
STAMP_INPUTS_eco := $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc eco/apply_changes.tcl $(ECO_CHANGES) \
                    flow/scripts/supply_connect.tcl $(STAMP_INPUTS_final)
$(STAMPS)/eco.sha256: $(FLOW_OUT)/final.done

eco: $(ECO_OUT)/eco.done

$(ECO_OUT)/eco.done: $(STAMPS)/eco.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_OUT)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_START=$(abspath $(BASE_RESULTS)/6_final.odb) ECO_LIBS="$(ECO_LIBS)" ECO_CHANGES="$(abspath $(ECO_CHANGES))" \
	ECO_SUPPLY_CONNECT=$(abspath flow/scripts/supply_connect.tcl) ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_NETS=$(abspath $(ECO_OUT)/rerouted_nets.txt) \
	$(PNR_RUN) eco/apply_changes.tcl > $(ECO_OUT)/apply.log 2>&1 || { tail -20 $(ECO_OUT)/apply.log; exit 1; }
	@grep '^eco: ' $(ECO_OUT)/apply.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory check-cells CELLS_DB=$(ECO_RESULTS)/6_final.odb
	python3 eco/spare_table.py $(ECO_RESULTS)/6_final.def --output $(ECO_OUT)/spare_cells.txt
	$(eco_pictures)
	@touch $@
	@echo "$$(date -u +%FT%TZ) eco: $$(tr '\n' ' ' < $(ECO_REPORTS)/6_final_summary.txt)" >> $(STATUS)

# Copy the table of spares as placed into the repository (by hand, after the spare list changes)
eco-spare-table: $(ECO_OUT)/eco.done
	cp $(ECO_OUT)/spare_cells.txt eco/spare_cells.txt

# Show on a scratch variant that a spare can be wired in by metal alone: the trial change list moves no
# cell, and sign-off's frozen check holds the base layers of release 1.1 against it
ECO_TRIAL_VARIANT := eco_trial
ECO_TRIAL_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_TRIAL_VARIANT)

.PHONY: eco-metal-trial

eco-metal-trial: $(ECO_OUT)/eco.done
	@mkdir -p $(ECO_TRIAL_RESULTS) $(ECO_OUT)/trial
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_TRIAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_TRIAL_RESULTS)/6_final.sdc
	ECO_METAL_ONLY=1 ECO_START=$(ECO_RESULTS)/6_final.odb ECO_LIBS="$(ECO_LIBS)" \
	ECO_CHANGES=$(abspath eco/trial/metal_only.txt) ECO_SUPPLY_CONNECT=$(abspath flow/scripts/supply_connect.tcl) \
	ECO_DB=$(ECO_TRIAL_RESULTS)/6_1_fill.odb ECO_NETS=$(abspath $(ECO_OUT)/trial/rerouted_nets.txt) \
	$(PNR_RUN) eco/apply_changes.tcl > $(ECO_OUT)/trial/apply.log 2>&1 || { tail -20 $(ECO_OUT)/trial/apply.log; exit 1; }
	@grep '^eco: ' $(ECO_OUT)/trial/apply.log
	$(ORFS) FLOW_VARIANT=$(ECO_TRIAL_VARIANT) do-6_report do-gds
	signoff run signoff/$(TOP)_trial.toml --only frozen,routing --out build/signoff/eco_metal_trial

# The same trial on releases 2.0 and 2.1, whose change lists move a live gate's function onto a spare
# that the flow placed beside it. Each runs on a scratch variant of the release's layout, with the
# timing of the moved gate's output net before and after in each mode and corner, sign-off's frozen,
# routing and timing checks, and the equivalence of the trial's netlist with the release's RTL.
TRIAL_RELEASES := 2.0 2.1
TRIAL_LAYOUT_2.0 := compact
TRIAL_LAYOUT_2.1 := power
TRIAL_MODES := func shift
TRIAL_CORNERS := ss tt ff
trial_name = $(subst .,_,$*)
trial_from = $(ORFS_WORK)/results/asap7/$(TOP)/$(TRIAL_LAYOUT_$*)
trial_results = $(ORFS_WORK)/results/asap7/$(TOP)/eco_trial_$(trial_name)
trial_out = build/eco_trial_$(trial_name)
trial_changes = eco/trial/metal_only_$(trial_name).txt
TRIAL_TIMING_RUN = TRIAL_LIBS_ss="$(ECO_LIBS_ss) $(PLATFORM_MACRO_LIB)" TRIAL_LIBS_tt="$(ECO_LIBS_tt) $(PLATFORM_MACRO_LIB)" \
                   TRIAL_LIBS_ff="$(ECO_LIBS_ff) $(PLATFORM_MACRO_LIB)" $(PNR_RUN) eco/trial_timing.tcl

.PHONY: $(addprefix eco-metal-trial-,$(TRIAL_RELEASES))

$(addprefix eco-metal-trial-,$(TRIAL_RELEASES)): eco-metal-trial-%:
	@mkdir -p $(trial_results) $(trial_out)/timing
	cp $(trial_from)/6_final.sdc $(trial_results)/6_1_fill.sdc
	cp $(trial_from)/6_final.sdc $(trial_results)/6_final.sdc
	ECO_METAL_ONLY=1 ECO_START=$(trial_from)/6_final.odb ECO_LIBS="$(ECO_LIBS)" \
	ECO_CHANGES=$(abspath $(trial_changes)) ECO_SUPPLY_CONNECT=$(abspath flow/scripts/supply_connect.tcl) \
	ECO_DB=$(trial_results)/6_1_fill.odb ECO_NETS=$(abspath $(trial_out)/rerouted_nets.txt) \
	$(PNR_RUN) eco/apply_changes.tcl > $(trial_out)/apply.log 2>&1 || { tail -20 $(trial_out)/apply.log; exit 1; }
	@grep '^eco: ' $(trial_out)/apply.log
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(TRIAL_LAYOUT_$*).mk) \
	    WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=eco_trial_$(trial_name) $(FLOW_TOOL_VARS) do-6_report do-gds
	python3 eco/trial_wires.py $(trial_from)/6_final.def $(trial_results)/6_final.def \
	    --nets $(trial_out)/rerouted_nets.txt | tee $(trial_out)/wires.txt
	@nets=$$(awk '$$1 == "connect" && $$3 == "Y" { print $$4 }' $(trial_changes)); \
	for side in before after; do \
	    layout=$(trial_from); [ $$side = after ] && layout=$(trial_results); \
	    for mode in $(TRIAL_MODES); do \
	        for corner in $(TRIAL_CORNERS); do \
	            log=$(trial_out)/timing/$${side}_$${mode}_$$corner; \
	            TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_DB=$$layout/6_final.odb \
	            TRIAL_SPEF=$$layout/6_final_openrcx.spef TRIAL_SDC=flow/constraints/$$mode.sdc \
	            TRIAL_NETS="$$nets" TRIAL_REPORT=$$log.rpt $(TRIAL_TIMING_RUN) > $$log.log 2>&1 \
	                || { tail -20 $$log.log; exit 1; }; \
	            sed -n "s/^trial timing: /$$side: /p" $$log.log | grep -v ' of '; \
	        done; \
	    done; \
	done
	signoff run signoff/$(TOP)_trial_$(trial_name).toml --only frozen,routing,timing -j $(THREADS) \
	    --out build/signoff/metal_trial_$(trial_name)
	$(MAKE) --no-print-directory ci-equivalence VARIANT=$(TRIAL_LAYOUT_$*) EQUIV_DB=$(trial_results)/6_final.odb \
	    EQUIV_OUT=build/equivalence_trial_$(trial_name) EQUIV_THREADS=$(THREADS)

# The committed table of spares as placed must equal the one the ECO stage just wrote
.PHONY: eco-spares-check eco-spares-check-rejects

SPARE_TABLE ?= eco/spare_cells.txt

eco-spares-check: $(ECO_OUT)/eco.done
	@if cmp -s $(ECO_OUT)/spare_cells.txt $(SPARE_TABLE); then \
	    echo "eco-spares-check: $(SPARE_TABLE) equals the table of the layout, $$(grep -c '^spare_' $(SPARE_TABLE)) spares"; \
	else \
	    diff $(SPARE_TABLE) $(ECO_OUT)/spare_cells.txt | head -5; \
	    echo "eco-spares-check: FAIL, $(SPARE_TABLE) differs from the table of the layout"; exit 1; \
	fi

# Run the check on a copy of the table with one spare 0.054 um to the east, which it must refuse
eco-spares-check-rejects: $(ECO_OUT)/eco.done
	@mkdir -p $(ECO_OUT)/rejects
	awk '$$1 == "spare_00_nand2" { $$6 = sprintf("%.3f", $$6 + 0.054) } { print }' eco/spare_cells.txt \
	    > $(ECO_OUT)/rejects/spare_cells.txt
	@if $(MAKE) --no-print-directory eco-spares-check SPARE_TABLE=$(ECO_OUT)/rejects/spare_cells.txt; then \
	    echo "eco-spares-check-rejects: the check passed a table with a moved spare"; exit 1; \
	else \
	    echo "eco-spares-check-rejects: the table with a moved spare was refused, as it must be"; \
	fi

# Release 1.1: the flow, the ECO stage, the whole sign-off run of the ECO layout with the release bars,
# the project's own checks on that layout and its views with their check
RELEASE_1_1_OUT := build/signoff/release_1_1

# The project's own checks on the ECO layout. Layer RC and the stage guards judge the flow's stages,
# which the ECO does not touch.
define eco_checks
$(MAKE) --no-print-directory check-cells CELLS_DB=$(ECO_RESULTS)/6_final.odb
$(MAKE) --no-print-directory check-vt-share VT_DB=$(ECO_RESULTS)/6_final.odb
$(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(ECO_RESULTS)/6_final.v
$(MAKE) --no-print-directory fourstate
$(MAKE) --no-print-directory layer-rc-check
$(MAKE) --no-print-directory stage-guards
$(MAKE) --no-print-directory eco-spares-check
endef
VIEWS_1_1_OUT := build/views_1_1

.PHONY: release-1.1

release-1.1: $(ECO_OUT)/eco.done
	@echo "$$(date -u +%FT%TZ) release 1.1: whole run with the release bars started" >> $(STATUS)
	signoff run signoff/$(TOP)_eco.toml --release -j $(RELEASE_CORES) --out $(RELEASE_1_1_OUT)
	$(eco_checks)
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_RESULTS) VIEWS_OUT=$(VIEWS_1_1_OUT)
	@echo "$$(date -u +%FT%TZ) release 1.1: sign-off, own checks and views passed" >> $(STATUS)
	@echo "release 1.1: sign-off with the release bars, 7 own checks and the views passed"

# Pictures of the ECO layout, which the stage also draws: the routed block, and the added cells over the
# die
.PHONY: eco-pictures

ECO_PICTURE_RUN = PICTURE_LEFS="$(PLATFORM_TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_MACRO_LEF)" \
                  PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_WIDTH=420 $(PICTURE_RUN)

define eco_pictures
PICTURE_FILE=$(ECO_OUT)/layout.png $(ECO_PICTURE_RUN) flow/scripts/picture.tcl > $(ECO_OUT)/picture.log 2>&1 \
    || { tail -5 $(ECO_OUT)/picture.log; exit 1; }
PICTURE_FILE=$(ECO_OUT)/added_cells.png $(ECO_PICTURE_RUN) eco/added_cells.tcl > $(ECO_OUT)/added_cells.log 2>&1 \
    || { tail -5 $(ECO_OUT)/added_cells.log; exit 1; }
@grep '^added_cells: [0-9]' $(ECO_OUT)/added_cells.log
@echo "eco pictures: $(ECO_OUT)/layout.png, $$(stat -c %s $(ECO_OUT)/layout.png) bytes"
endef

eco-pictures: $(ECO_OUT)/eco.done
	$(eco_pictures)

# ---------------------------------------------------------------------------------------------------
# Release 2.0: the compact derivative, built by the stages above with VARIANT=compact, and the rebuilt
# layouts of releases 1.0 and 1.1 against their recorded files

.PHONY: compact-spares-check compact-spares-check-rejects compact-spare-table release-compare release-compare-rejects \
        release-2.0

COMPACT_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/compact
COMPACT_OUT := $(FLOW_OUT)/compact
COMPACT_SPARES ?= eco/spare_cells_compact.txt

# The committed table of spares as the compact flow placed them must equal the table of its layout
compact-spares-check:
	@mkdir -p $(COMPACT_OUT)
	python3 eco/spare_table.py $(COMPACT_RESULTS)/6_final.def --output $(COMPACT_OUT)/spare_cells.txt
	@if cmp -s $(COMPACT_OUT)/spare_cells.txt $(COMPACT_SPARES); then \
	    echo "compact-spares-check: $(COMPACT_SPARES) equals the table of the layout, $$(grep -c '^spare_' $(COMPACT_SPARES)) spares"; \
	else \
	    diff $(COMPACT_SPARES) $(COMPACT_OUT)/spare_cells.txt | head -5; \
	    echo "compact-spares-check: FAIL, $(COMPACT_SPARES) differs from the table of the layout"; exit 1; \
	fi

# Run the check on a copy of the table without its last spare, which it must refuse
compact-spares-check-rejects:
	@mkdir -p $(COMPACT_OUT)/rejects
	sed '$$d' $(COMPACT_SPARES) > $(COMPACT_OUT)/rejects/spare_cells.txt
	@if $(MAKE) --no-print-directory compact-spares-check COMPACT_SPARES=$(COMPACT_OUT)/rejects/spare_cells.txt; then \
	    echo "compact-spares-check-rejects: the check passed a table without a spare"; exit 1; \
	else \
	    echo "compact-spares-check-rejects: the table without a spare was refused, as it must be"; \
	fi

# Copy the table of spares as placed into the repository (by hand, after the compact layout changes)
compact-spare-table:
	python3 eco/spare_table.py $(COMPACT_RESULTS)/6_final.def --output $(COMPACT_SPARES)

# Layout files of releases 1.0, 1.1, 2.0 and 2.1 against the sha256 of runs 20, 23, 26 and 28.
# RELEASE_LAYOUTS limits the comparison to some layout folders, as a release run that builds only the
# earlier releases needs.
RELEASES := tests/cases/releases.sha256
RELEASE_LAYOUTS ?= base,eco,compact,power
RELEASE_COMPARE = python3 scripts/compare_releases.py $(RELEASES)

release-compare:
	$(RELEASE_COMPARE) $(ORFS_WORK)/results/asap7/$(TOP) --layouts $(RELEASE_LAYOUTS)

# Run the comparison on copies whose 1.1 netlist has one more line, which it must refuse
RELEASE_REJECTS := $(FLOW_OUT)/release_compare_rejects

release-compare-rejects:
	@rm -rf $(RELEASE_REJECTS) && mkdir -p $(RELEASE_REJECTS)/base $(RELEASE_REJECTS)/eco $(RELEASE_REJECTS)/compact \
	    $(RELEASE_REJECTS)/power
	cp $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.v $(RELEASE_REJECTS)/base/
	cp $(COMPACT_RESULTS)/6_final.def $(COMPACT_RESULTS)/6_final.v $(RELEASE_REJECTS)/compact/
	cp $(ORFS_WORK)/results/asap7/$(TOP)/power/6_final.def $(ORFS_WORK)/results/asap7/$(TOP)/power/6_final.v \
	    $(RELEASE_REJECTS)/power/
	cp $(ORFS_WORK)/results/asap7/$(TOP)/eco/6_final.def $(ORFS_WORK)/results/asap7/$(TOP)/eco/6_final.v \
	    $(ORFS_WORK)/results/asap7/$(TOP)/eco/6_final.odb $(RELEASE_REJECTS)/eco/
	echo "// changed" >> $(RELEASE_REJECTS)/eco/6_final.v
	@if $(RELEASE_COMPARE) $(RELEASE_REJECTS) --layouts $(RELEASE_LAYOUTS); then \
	    echo "release-compare-rejects: the comparison passed a changed netlist"; exit 1; \
	else \
	    echo "release-compare-rejects: the changed netlist was refused, as it must be"; \
	fi

# The project's own checks on the compact layout
define compact_checks
$(MAKE) --no-print-directory check-cells VARIANT=compact
$(MAKE) --no-print-directory check-vt-share VARIANT=compact
$(MAKE) --no-print-directory scan-shift VARIANT=compact
$(MAKE) --no-print-directory fourstate
$(MAKE) --no-print-directory layer-rc-check VARIANT=compact
$(MAKE) --no-print-directory stage-guards VARIANT=compact
$(MAKE) --no-print-directory compact-spares-check
endef

# Release 2.0: the compact flow, its whole sign-off run with the release bars, the project's own checks,
# the views and their check, then the layouts of releases 1.0 and 1.1 rebuilt and compared
RELEASE_2_0_OUT := build/signoff/release_2_0
VIEWS_2_0_OUT := build/views_2_0

release-2.0:
	$(MAKE) --no-print-directory final picture VARIANT=compact
	@echo "$$(date -u +%FT%TZ) release 2.0: whole run with the release bars started" >> $(COMPACT_OUT)/STATUS.txt
	signoff run signoff/$(TOP)_compact.toml --release -j $(RELEASE_CORES) --out $(RELEASE_2_0_OUT)
	$(compact_checks)
	$(MAKE) --no-print-directory views VIEWS_FROM=$(COMPACT_RESULTS) VIEWS_OUT=$(VIEWS_2_0_OUT)
	$(MAKE) --no-print-directory final eco VARIANT=base
	$(MAKE) --no-print-directory release-compare RELEASE_LAYOUTS=base,eco,compact
	@echo "$$(date -u +%FT%TZ) release 2.0: sign-off, own checks, views and the 1.x comparison passed" >> $(COMPACT_OUT)/STATUS.txt
	@echo "release 2.0: sign-off with the release bars, 7 own checks, the views and the 1.x comparison passed"

# ---------------------------------------------------------------------------------------------------
# Release 2.1: the power variant on the compact outline, built by the stages above with VARIANT=power from
# the RTL of design_power.json, and the rebuilt layouts of releases 1.0, 1.1 and 2.0 against their files

.PHONY: power-spares-check power-spares-check-rejects power-spare-table power-split power-split-rejects \
        release-2.1

POWER_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/power
POWER_OUT := $(FLOW_OUT)/power
POWER_SPARES ?= eco/spare_cells_power.txt

# The committed table of spares as the power flow placed them must equal the table of its layout
power-spares-check:
	@mkdir -p $(POWER_OUT)
	python3 eco/spare_table.py $(POWER_RESULTS)/6_final.def --output $(POWER_OUT)/spare_cells.txt
	@if cmp -s $(POWER_OUT)/spare_cells.txt $(POWER_SPARES); then \
	    echo "power-spares-check: $(POWER_SPARES) equals the table of the layout, $$(grep -c '^spare_' $(POWER_SPARES)) spares"; \
	else \
	    diff $(POWER_SPARES) $(POWER_OUT)/spare_cells.txt | head -5; \
	    echo "power-spares-check: FAIL, $(POWER_SPARES) differs from the table of the layout"; exit 1; \
	fi

# Run the check on a copy of the table without its last spare, which it must refuse
power-spares-check-rejects:
	@mkdir -p $(POWER_OUT)/rejects
	sed '$$d' $(POWER_SPARES) > $(POWER_OUT)/rejects/spare_cells.txt
	@if $(MAKE) --no-print-directory power-spares-check POWER_SPARES=$(POWER_OUT)/rejects/spare_cells.txt; then \
	    echo "power-spares-check-rejects: the check passed a table without a spare"; exit 1; \
	else \
	    echo "power-spares-check-rejects: the table without a spare was refused, as it must be"; \
	fi

# Copy the table of spares as placed into the repository (by hand, after the power layout changes)
power-spare-table:
	python3 eco/spare_table.py $(POWER_RESULTS)/6_final.def --output $(POWER_SPARES)

# Workload power of a sign-off run by class and unit. The registers are priced again with their data
# held, on the run's own layout, parasitics and activity, to part their clock pins from their data.
POWER_SIGNOFF ?= build/signoff/release_2_1
POWER_SPLIT_OUT ?= $(VARIANT_OUT)/power_split
POWER_SPLIT_TITLE ?= Workload power at TT of $(POWER_SIGNOFF)
POWER_ESTIMATE = POWER_LIBS="$(PLATFORM_LIBS_TT) $(PLATFORM_MACRO_LIB)" POWER_LEFS="$(RC_LEFS)" \
                 POWER_DB=$(POWER_SIGNOFF)/layout/final.def POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
                 POWER_SDC=$(POWER_SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
                 POWER_TABLE=$(POWER_SPLIT_OUT)/instances.tsv POWER_CLOCK_TABLE=$(POWER_SPLIT_OUT)/clock_only.tsv \
                 openroad -exit -no_init -threads $(THREADS) flow/scripts/power_estimate.tcl

power-split: $(PLATFORM_MK)
	@mkdir -p $(POWER_SPLIT_OUT)
	$(POWER_ESTIMATE) > $(POWER_SPLIT_OUT)/estimate.log 2>&1 || { tail -20 $(POWER_SPLIT_OUT)/estimate.log; exit 1; }
	@grep '^power:' $(POWER_SPLIT_OUT)/estimate.log
	python3 scripts/power_split.py $(POWER_SIGNOFF)/power/instances.tsv --clock-only $(POWER_SPLIT_OUT)/clock_only.tsv \
	    --report $(POWER_SIGNOFF)/report.json --title "$(POWER_SPLIT_TITLE)" | tee $(POWER_SPLIT_OUT)/split.txt

# Split a copy of the run's table without its rotators, which the comparison with the sign-off figures
# must refuse
power-split-rejects:
	@mkdir -p $(POWER_SPLIT_OUT)/rejects
	grep -v 'u_rotator' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_SPLIT_OUT)/rejects/instances.tsv
	@if python3 scripts/power_split.py $(POWER_SPLIT_OUT)/rejects/instances.tsv \
	    --clock-only $(POWER_SPLIT_OUT)/clock_only.tsv --report $(POWER_SIGNOFF)/report.json > /dev/null; then \
	    echo "power-split-rejects: the split passed a table without the rotators"; exit 1; \
	else \
	    echo "power-split-rejects: the table without the rotators was refused, as it must be"; \
	fi

# The project's own checks on the power layout
define power_checks
$(MAKE) --no-print-directory check-cells VARIANT=power
$(MAKE) --no-print-directory check-vt-share VARIANT=power
$(MAKE) --no-print-directory scan-shift VARIANT=power
$(MAKE) --no-print-directory fourstate VARIANT=power
$(MAKE) --no-print-directory layer-rc-check VARIANT=power
$(MAKE) --no-print-directory stage-guards VARIANT=power
$(MAKE) --no-print-directory power-spares-check
$(MAKE) --no-print-directory power-split VARIANT=power POWER_SIGNOFF=$(RELEASE_2_1_OUT)
endef

# Release 2.1: the power flow, its whole sign-off run with the release bars, the project's own checks,
# the views and their check, then the layouts of releases 1.0, 1.1 and 2.0 rebuilt and all four compared
RELEASE_2_1_OUT := build/signoff/release_2_1
VIEWS_2_1_OUT := build/views_2_1

# The power goal is on the pending list, so the whole run with the release bars cannot pass while it
# stays there. The other steps run all the same, and the target fails at its end unless the verdict is
# a pass.
release-2.1:
	$(MAKE) --no-print-directory final picture VARIANT=power
	@echo "$$(date -u +%FT%TZ) release 2.1: whole run with the release bars started" >> $(POWER_OUT)/STATUS.txt
	signoff run signoff/$(TOP)_power.toml --release -j $(RELEASE_CORES) --out $(RELEASE_2_1_OUT) || \
	    echo "release 2.1: the whole run with the release bars did not pass"
	$(power_checks)
	$(MAKE) --no-print-directory views VARIANT=power VIEWS_FROM=$(POWER_RESULTS) VIEWS_OUT=$(VIEWS_2_1_OUT)
	$(MAKE) --no-print-directory final VARIANT=compact
	$(MAKE) --no-print-directory final eco VARIANT=base
	$(MAKE) --no-print-directory release-compare
	@echo "$$(date -u +%FT%TZ) release 2.1: own checks, views and the comparison of 1.0, 1.1, 2.0 and 2.1 passed" >> $(POWER_OUT)/STATUS.txt
	@echo "release 2.1: 8 own checks, the views and the comparison of 1.0, 1.1, 2.0 and 2.1 passed"
	@verdict=$$(python3 -c "import json; print(json.load(open('$(RELEASE_2_1_OUT)/report.json'))['verdict'])"); \
	echo "release 2.1: sign-off verdict with the release bars: $$verdict"; \
	test "$$verdict" = PASS

# ---------------------------------------------------------------------------------------------------
# Release 2.0.1: the layout of release 2.0 unchanged, and its whole hand-off package written, checked and
# compared with the committed list of its files in one run. The package is the views with their hold
# margins and the table of spares. The first run of the target, with HANDOFF_WRITE=1, writes the list,
# which is then committed; every later run compares its package with that list.

.PHONY: release-2.0.1 handoff-list handoff-check handoff-check-rejects

RELEASE_2_0_1_OUT := build/signoff/release_2_0_1
HANDOFF_OUT := build/handoff_2_0_1
HANDOFF_LIST ?= tests/cases/handoff_2_0_1.txt
HANDOFF_FILES = $(notdir $(VIEWS_FILES)) $(TOP)_spares.txt
HANDOFF_TITLE := Hand-off files of release 2.0.1 (the layout of release 2.0), from make release-2.0.1
HANDOFF_WRITE ?= 0
# The views' sessions run three at a time, at 4 threads each
HANDOFF_VIEWS = $(MAKE) --no-print-directory -j 3 THREADS=4 VIEWS_FROM=$(COMPACT_RESULTS) VIEWS_OUT=$(HANDOFF_OUT)

release-2.0.1:
	@test -f $(HANDOFF_LIST) -o "$(HANDOFF_WRITE)" = 1 || \
	    { echo "release 2.0.1: FAIL, no $(HANDOFF_LIST) to compare with (the first run writes it with HANDOFF_WRITE=1)"; exit 1; }
	$(MAKE) --no-print-directory final picture VARIANT=compact
	$(MAKE) --no-print-directory final VARIANT=power
	$(MAKE) --no-print-directory final eco VARIANT=base
	$(MAKE) --no-print-directory release-compare
	@echo "$$(date -u +%FT%TZ) release 2.0.1: layouts of 1.0, 1.1, 2.0 and 2.1 equal to their releases; whole run with the release bars started" \
	    >> $(COMPACT_OUT)/STATUS.txt
	signoff run signoff/$(TOP)_compact.toml --release -j $(RELEASE_CORES) --out $(RELEASE_2_0_1_OUT)
	@verdict=$$(python3 -c "import json; print(json.load(open('$(RELEASE_2_0_1_OUT)/report.json'))['verdict'])"); \
	echo "release 2.0.1: sign-off verdict with the release bars: $$verdict"; test "$$verdict" = PASS
	$(compact_checks)
	$(HANDOFF_VIEWS) views
	$(HANDOFF_VIEWS) views-hold-check
	cp eco/spare_cells_compact.txt $(HANDOFF_OUT)/$(TOP)_spares.txt
	$(MAKE) --no-print-directory $(if $(filter 1,$(HANDOFF_WRITE)),handoff-list,handoff-check)
	$(MAKE) --no-print-directory handoff-check-rejects
	@echo "$$(date -u +%FT%TZ) release 2.0.1: sign-off, own checks, views, their hold check and the hand-off list passed" \
	    >> $(COMPACT_OUT)/STATUS.txt
	@echo "release 2.0.1: layouts compared, sign-off with the release bars, 7 own checks, views, hold margins and hand-off files passed"

# Write the list of the package's files (the reference run)
handoff-list:
	python3 scripts/handoff_list.py write $(HANDOFF_OUT) $(HANDOFF_FILES) --output $(HANDOFF_LIST) --title "$(HANDOFF_TITLE)"

# Compare the package's files with the list
handoff-check:
	python3 scripts/handoff_list.py check $(HANDOFF_LIST) $(HANDOFF_OUT) $(HANDOFF_FILES)

# Compare three altered copies of the package with the list: one with a hold value of a model changed
# and one with a coordinate of the GDS changed, which the check must refuse by name, and one whose GDS
# differs in its dates alone, which it must pass
HANDOFF_REJECTS := build/handoff_rejects

handoff-check-rejects:
	@rm -rf $(HANDOFF_REJECTS) && mkdir -p $(HANDOFF_REJECTS)/model $(HANDOFF_REJECTS)/xy $(HANDOFF_REJECTS)/dates
	@for case in model xy dates; do \
	    for file in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_OUT))/$$file $(HANDOFF_REJECTS)/$$case/$$file; done; \
	done
	rm $(HANDOFF_REJECTS)/model/$(TOP)_func_ff.lib
	python3 flow/scripts/views_margins.py --loosen rx_valid 1 $(HANDOFF_OUT)/$(TOP)_func_ff.lib \
	    $(HANDOFF_REJECTS)/model/$(TOP)_func_ff.lib
	rm $(HANDOFF_REJECTS)/xy/$(TOP).gds $(HANDOFF_REJECTS)/dates/$(TOP).gds
	python3 scripts/handoff_list.py plant xy $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_REJECTS)/xy/$(TOP).gds
	python3 scripts/handoff_list.py plant dates $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_REJECTS)/dates/$(TOP).gds
	@for case in model xy; do \
	    file=$$(test $$case = model && echo $(TOP)_func_ff.lib || echo $(TOP).gds); \
	    if python3 scripts/handoff_list.py check $(HANDOFF_LIST) $(HANDOFF_REJECTS)/$$case $(HANDOFF_FILES) \
	        > $(HANDOFF_REJECTS)/$$case.log 2>&1; then \
	        echo "handoff-check-rejects: the check passed a package with $$file changed"; exit 1; \
	    elif grep "^handoff_list: $$file: DIFFERS" $(HANDOFF_REJECTS)/$$case.log; then \
	        echo "handoff-check-rejects: the changed $$file was refused, as it must be"; \
	    else \
	        tail -5 $(HANDOFF_REJECTS)/$$case.log; \
	        echo "handoff-check-rejects: the check stopped without naming $$file"; exit 1; \
	    fi; \
	done
	@if python3 scripts/handoff_list.py check $(HANDOFF_LIST) $(HANDOFF_REJECTS)/dates $(HANDOFF_FILES) \
	    > $(HANDOFF_REJECTS)/dates.log 2>&1; then \
	    grep "^handoff_list: $(TOP).gds: equal" $(HANDOFF_REJECTS)/dates.log; \
	    echo "handoff-check-rejects: the GDS with other dates alone passed, as it must"; \
	else \
	    tail -5 $(HANDOFF_REJECTS)/dates.log; \
	    echo "handoff-check-rejects: the check refused a GDS that differs in its dates alone"; exit 1; \
	fi

# The list's script on a small package that the self-test writes, in CI, and the self-test on a copy of
# the script whose SPEF method also drops the nets' lines, which it must refuse
.PHONY: handoff-selftest handoff-selftest-rejects
HANDOFF_SELFTEST := build/handoff_selftest

handoff-selftest:
	python3 tests/handoff/selftest.py $(HANDOFF_SELFTEST)/work

handoff-selftest-rejects:
	@mkdir -p $(HANDOFF_SELFTEST)/rejects
	sed 's/sha.update(line)$$/sha.update(b"" if line.startswith(b"*D_NET") else line)/' scripts/handoff_list.py \
	    > $(HANDOFF_SELFTEST)/rejects/handoff_list.py
	@grep -q 'startswith(b"\*D_NET") else line' $(HANDOFF_SELFTEST)/rejects/handoff_list.py || \
	    { echo "handoff-selftest-rejects: the fault was not planted"; exit 1; }
	@if HANDOFF_SCRIPT=$(HANDOFF_SELFTEST)/rejects/handoff_list.py python3 tests/handoff/selftest.py \
	    $(HANDOFF_SELFTEST)/rejects/work > $(HANDOFF_SELFTEST)/rejects/selftest.log 2>&1; then \
	    echo "handoff-selftest-rejects: the self-test passed a script that ignores the SPEF's nets"; exit 1; \
	elif grep 'FAIL, a SPEF capacitance changed' $(HANDOFF_SELFTEST)/rejects/selftest.log; then \
	    echo "handoff-selftest-rejects: the script that ignores the SPEF's nets was refused, as it must be"; \
	else \
	    tail -5 $(HANDOFF_SELFTEST)/rejects/selftest.log; \
	    echo "handoff-selftest-rejects: the self-test stopped without naming the changed SPEF"; exit 1; \
	fi

# ---------------------------------------------------------------------------------------------------
# Release 2.2: the compact flow on the RTL that takes no commit or snapshot early after a dsp reset, its
# whole sign-off run with the release bars, the project's own checks, the equivalence of its routed
# netlist with the RTL, and its hand-off package. The layout's files and the package are compared with
# their committed lists. The first run, with HANDOFF_WRITE=1, writes both lists, which are then
# committed.

.PHONY: release-2.2 release-2.2-digests

RELEASE_2_2_OUT := build/signoff/release_2_2
RELEASE_2_2_DIGESTS := tests/cases/release_2_2.sha256
HANDOFF_2_2 := HANDOFF_OUT=build/handoff_2_2 HANDOFF_LIST=tests/cases/handoff_2_2.txt
HANDOFF_2_2_TITLE := Hand-off files of release 2.2, from make release-2.2
HANDOFF_2_2_VIEWS = $(MAKE) --no-print-directory -j 3 THREADS=4 VIEWS_FROM=$(COMPACT_RESULTS) VIEWS_OUT=build/handoff_2_2

release-2.2:
	@test -f tests/cases/handoff_2_2.txt -a -f $(RELEASE_2_2_DIGESTS) -o "$(HANDOFF_WRITE)" = 1 || \
	    { echo "release 2.2: FAIL, no committed lists to compare with (the first run writes them with HANDOFF_WRITE=1)"; exit 1; }
	$(MAKE) --no-print-directory final picture VARIANT=compact
	$(MAKE) --no-print-directory $(if $(filter 1,$(HANDOFF_WRITE)),release-2.2-digests,release-compare RELEASES=$(RELEASE_2_2_DIGESTS) RELEASE_LAYOUTS=compact)
	@echo "$$(date -u +%FT%TZ) release 2.2: whole run with the release bars started" >> $(COMPACT_OUT)/STATUS.txt
	signoff run signoff/$(TOP)_compact.toml --release -j $(RELEASE_CORES) --out $(RELEASE_2_2_OUT)
	@verdict=$$(python3 -c "import json; print(json.load(open('$(RELEASE_2_2_OUT)/report.json'))['verdict'])"); \
	echo "release 2.2: sign-off verdict with the release bars: $$verdict"; test "$$verdict" = PASS
	$(compact_checks)
	$(MAKE) --no-print-directory final-equivalence VARIANT=compact RELEASE_DIGESTS=$(RELEASE_2_2_DIGESTS) EQUIV_THREADS=$(THREADS)
	$(HANDOFF_2_2_VIEWS) views
	$(HANDOFF_2_2_VIEWS) views-hold-check
	cp eco/spare_cells_compact.txt build/handoff_2_2/$(TOP)_spares.txt
	$(MAKE) --no-print-directory $(HANDOFF_2_2) HANDOFF_TITLE="$(HANDOFF_2_2_TITLE)" \
	    $(if $(filter 1,$(HANDOFF_WRITE)),handoff-list,handoff-check)
	$(MAKE) --no-print-directory $(HANDOFF_2_2) handoff-check-rejects
	@echo "$$(date -u +%FT%TZ) release 2.2: sign-off, own checks, equivalence, views, their hold check and the hand-off list passed" \
	    >> $(COMPACT_OUT)/STATUS.txt
	@echo "release 2.2: sign-off with the release bars, 7 own checks, equivalence, views, hold margins and hand-off files passed"

# Write the list of the compact layout's files (the reference run)
release-2.2-digests:
	@{ echo "# Layout files of release 2.2, written by make release-2.2 HANDOFF_WRITE=1, relative to the layout"; \
	   echo "# results folder"; \
	   cd $(ORFS_WORK)/results/asap7/$(TOP) && sha256sum compact/6_final.def compact/6_final.v compact/6_final.odb; } \
	    > $(RELEASE_2_2_DIGESTS)
	@cat $(RELEASE_2_2_DIGESTS)

# ---------------------------------------------------------------------------------------------------
# The flow's DRC deck on 10 um tiles of a release layout over the SRAM band. Sign-off's draws hold
# windows of standard cells, whose rows end at y 73.7 um, so the tiles start a little south of that.
# Rules whose markers sign-off counts as stock on releases 2.0 and 2.1 are reported and not judged.

.PHONY: drc-band drc-band-rejects

DRC_BAND_RELEASE ?= 2.1
DRC_BAND_LAYOUT := $(if $(filter 2.0,$(DRC_BAND_RELEASE)),compact,power)
DRC_BAND_OUT := build/drc_band_$(DRC_BAND_RELEASE)
DRC_STOCK_RULES := GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V2.M3.AUX.2 \
                   V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
comma := ,
empty :=
space := $(empty) $(empty)
DRC_BAND_RUN = python3 scripts/drc_band.py \
               --gds $(ORFS_WORK)/results/asap7/$(TOP)/$(DRC_BAND_LAYOUT)/6_final.gds \
               --south 70 \
               --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --stock $(subst $(space),$(comma),$(strip $(DRC_STOCK_RULES))) --jobs $(THREADS)

drc-band:
	$(DRC_BAND_RUN) --out $(DRC_BAND_OUT)

# Plant an M3 wire 10 nm wide in the first tile, which the check must report outside the stock rules
drc-band-rejects:
	@mkdir -p $(DRC_BAND_OUT)/rejects
	@if $(DRC_BAND_RUN) --out $(DRC_BAND_OUT)/rejects --plant --tiles 1 > $(DRC_BAND_OUT)/rejects/run.log 2>&1; then \
	    echo "drc-band-rejects: the planted M3 width fault was passed"; exit 1; \
	elif grep -q "outside the stock rules {'M3\.W\.1'" $(DRC_BAND_OUT)/rejects/run.log; then \
	    echo "drc-band-rejects: the planted M3 width fault was found, as it must be"; \
	else \
	    tail -5 $(DRC_BAND_OUT)/rejects/run.log; \
	    echo "drc-band-rejects: the check failed without naming the planted fault"; exit 1; \
	fi

# ---------------------------------------------------------------------------------------------------
# Congestion map of a variant's global routes, drawn from the route guides over the placed DEF

.PHONY: congestion-map congestion-map-rejects

CONGESTION_RUN = python3 scripts/congestion_map.py --demand wires \
                 --tech-lef $(PLATFORM_TECH_LEF) --macro-lef $(PLATFORM_MACRO_LEF)

congestion-map: $(PLATFORM_MK)
	$(CONGESTION_RUN) $(ORFS_RESULTS)/route.guide $(ORFS_RESULTS)/3_place.def \
	    --png $(VARIANT_OUT)/congestion.png --summary $(VARIANT_OUT)/congestion.txt

# Draw the map from guides with a line cut short, which it must refuse
congestion-map-rejects: $(PLATFORM_MK)
	@if $(CONGESTION_RUN) tests/cases/bad_route.guide $(ORFS_RESULTS)/3_place.def \
	    --png $(VARIANT_OUT)/congestion_rejects.png; then \
	    echo "congestion-map-rejects: the map was drawn from bad guides"; exit 1; \
	else \
	    echo "congestion-map-rejects: the bad guides were refused, as they must be"; \
	fi
