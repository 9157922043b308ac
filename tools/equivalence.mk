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

# ---------------------------------------------------------------------------------------------------
# Equivalence of a layout's routed netlist and its RTL (eqcheck)
#
# VARIANT names the layout folder: base (1.0), eco (1.1), compact (2.0 and 2.0.1) or power (2.1). The
# RTL follows the variant, so power is proved against its own file list and every other layout against
# the frozen RTL. The set-up is that of ci-equivalence: scan outputs taken off both sides and scan_en
# held at 0. The spare cells stay in the netlist.

FINAL_EQUIV_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(VARIANT)
FINAL_EQUIV_OUT = build/equivalence_final_$(VARIANT)
FINAL_EQUIV_DAMAGE := tests/cases/bad_netlist.tcl
RELEASE_DIGESTS := tests/cases/releases.sha256

.PHONY: final-equivalence final-equivalence-rejects final-digests

final-equivalence final-equivalence-rejects: EQUIV_DB = $(FINAL_EQUIV_RESULTS)/6_final.odb

# Say for each file of the layout whether it equals the digest of a release run. A layout of the
# development build may differ; the record of a proof on a release names the result.
final-digests:
	@for file in 6_final.odb 6_final.v 6_final.def; do \
	    path=$(FINAL_EQUIV_RESULTS)/$$file; \
	    if [ ! -f $$path ]; then echo "final-equivalence: digest: $(VARIANT)/$$file is missing"; continue; fi; \
	    digest=$$(sha256sum $$path | cut -d' ' -f1); \
	    recorded=$$(awk -v name=$(VARIANT)/$$file '$$2 == name { print $$1 }' $(RELEASE_DIGESTS)); \
	    if [ -z "$$recorded" ]; then verdict="no release digest recorded"; \
	    elif [ "$$digest" = "$$recorded" ]; then verdict="equals the release digest"; \
	    else verdict="DIFFERS from the release digest $$recorded"; fi; \
	    echo "final-equivalence: digest: $(VARIANT)/$$file $$digest, $$verdict"; \
	done

final-equivalence: final-digests
	@EQUIV_WORK=$(FINAL_EQUIV_OUT) EQUIV_DAMAGE= EQUIV_AGE_NOTE=0 $(EQUIV_RUN)

# Run the check on a copy of the routed netlist with out_valid inverted, which the checker must find
# unequal. A pass or no answer fails.
final-equivalence-rejects: final-digests
	@EQUIV_WORK=$(FINAL_EQUIV_OUT)/rejects EQUIV_DAMAGE=$(FINAL_EQUIV_DAMAGE) EQUIV_AGE_NOTE=0 $(EQUIV_RUN); code=$$?; \
	if [ $$code -eq 1 ]; then \
	    echo "final-equivalence-rejects: the damaged routed netlist was refused, as it must be"; \
	else \
	    echo "final-equivalence-rejects: FAILED, the checker gave exit $$code on the damaged routed netlist, not 1"; \
	    exit 1; \
	fi
