# Equivalence check (eqcheck)

EQUIV_OUT := build/equivalence
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 600
EQUIV_DB = $(ORFS_RESULTS)/3_3_place_gp.odb
EQUIV_DAMAGE := tests/cases/bad_netlist.tcl

# Read the platform's library lists without the Makefile's rule for them, which would redo the
# technology set-up for a check that only reads it
ifeq ($(PLATFORM_LIBS_SS),)
ifneq ($(wildcard build/platform/platform.mk),)
$(eval $(file < build/platform/platform.mk))
endif
endif

EQUIV_RUN = EQUIV_TOP=$(TOP) EQUIV_DB=$(EQUIV_DB) EQUIV_SOURCES="$(RTL_SOURCES)" \
            EQUIV_LIBS="$(strip $(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB))" EQUIV_STAGES=$(SYNTH_OUT)/stages \
            EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
            PNR_EXE=$(PNR_EXE) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) bash tools/equivalence.sh

.PHONY: ci-equivalence ci-equivalence-rejects

# Prove the netlist after global placement and scan stitching equal to the RTL
ci-equivalence:
	@EQUIV_WORK=$(EQUIV_OUT) EQUIV_DAMAGE= $(EQUIV_RUN)

# Run the check on a copy with an inverted output, which the checker must find unequal. Any other
# outcome, a pass or no answer among them, fails.
ci-equivalence-rejects:
	@EQUIV_WORK=$(EQUIV_OUT)/rejects EQUIV_DAMAGE=$(EQUIV_DAMAGE) $(EQUIV_RUN); code=$$?; \
	if [ $$code -eq 1 ]; then \
	    echo "ci-equivalence-rejects: the damaged netlist was refused, as it must be"; \
	else \
	    echo "ci-equivalence-rejects: FAILED, the checker gave exit $$code on the damaged netlist, not 1"; \
	    exit 1; \
	fi
