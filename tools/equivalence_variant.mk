# Equivalence of the power variant and the frozen RTL (eqcheck)

EQV_OUT := build/equivalence_variant
EQV_THREADS := 4
EQV_BUDGET_S := 900
EQV_BLOCK_BUDGET_S := 2580
EQV_SURVIVOR_BUDGET_S := 900
EQV_UNITS := config_transfer history_memory tap_products phase_nco lms_update echo_power
EQV_PLANTED := config_transfer:tests/cases/variant_record_load_dropped.patch

# Survivors of the mutant check, each as patch and module. The two gates of the history and the
# alignment are also checked in their own module, where the difference is not yet masked.
EQV_SURVIVORS := mutant_group_gate_enable_on:echo_canceller \
                 mutant_group_gate_reset_inverted:echo_canceller \
                 mutant_newest_gate_reset_off:history_memory \
                 mutant_newest_gate_reset_off:echo_canceller \
                 mutant_window_gate_reset_off:alignment \
                 mutant_window_gate_reset_off:echo_canceller

EQV_RUN = EQV_WORK=$(EQV_OUT) EQV_THREADS=$(EQV_THREADS) EQV_SUMMARY=$(abspath $(EQV_OUT))/summary_$@.txt \
          EQV_LIBS="$(strip $(PLATFORM_LIBS_SS) $(PLATFORM_MACRO_LIB))" \
          EQV_FROZEN="$(shell tclsh flow/rtl_sources.tcl design.json)" \
          EQV_VARIANT="$(shell tclsh flow/rtl_sources.tcl design_power.json)" \
          SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) bash tools/equivalence_variant.sh

.PHONY: variant-equivalence variant-equivalence-rejects survivor-equivalence

# Prove each changed unit, then the whole block. Only an equal verdict of every run passes.
variant-equivalence:
	@mkdir -p $(EQV_OUT); rm -f $(EQV_OUT)/summary_$@.txt; failed=""; \
	for unit in $(EQV_UNITS); do \
	    EQV_BUDGET_S=$(EQV_BUDGET_S) $(EQV_RUN) unit $$unit || failed="$$failed $$unit"; \
	done; \
	EQV_BUDGET_S=$(EQV_BLOCK_BUDGET_S) EQV_JOB=block $(EQV_RUN) unit echo_canceller || failed="$$failed block"; \
	echo "variant-equivalence: summary (job | verdict | wall | exit | keys let off)"; \
	sed 's/^/variant-equivalence:   /' $(EQV_OUT)/summary_$@.txt; \
	if [ -n "$$failed" ]; then \
	    echo "variant-equivalence: FAILED, not proved equal:$$failed"; exit 1; \
	fi; \
	echo "variant-equivalence: PASS, every unit and the block proved equal"

# Check a variant unit with one load dropped, which the checker must find unequal. Any other
# outcome, a pass or no answer among them, fails.
variant-equivalence-rejects:
	@unit=$(firstword $(subst :, ,$(EQV_PLANTED))); patch=$(lastword $(subst :, ,$(EQV_PLANTED))); \
	EQV_BUDGET_S=$(EQV_BUDGET_S) EQV_JOB=rejects_$$unit $(EQV_RUN) unit $$unit $$patch; code=$$?; \
	if [ $$code -eq 1 ]; then \
	    echo "variant-equivalence-rejects: $$(basename $$patch) was found unequal, as it must be"; \
	else \
	    echo "variant-equivalence-rejects: FAILED, the checker gave exit $$code on $$(basename $$patch), not 1"; \
	    exit 1; \
	fi

# Check each clock-gate survivor against the frozen RTL. A survivor counts as proved only where the
# block is proved equal; a difference in its own module is expected.
survivor-equivalence:
	@mkdir -p $(EQV_OUT); rm -f $(EQV_OUT)/summary_$@.txt; failed=""; proved=0; \
	for pair in $(EQV_SURVIVORS); do \
	    patch=$${pair%%:*}; module=$${pair##*:}; \
	    budget=$(EQV_BUDGET_S); [ $$module = echo_canceller ] && budget=$(EQV_SURVIVOR_BUDGET_S); \
	    EQV_BUDGET_S=$$budget EQV_JOB=$${patch}_$$module $(EQV_RUN) mutant tests/cases/$$patch.patch $$module; \
	    code=$$?; \
	    if [ $$module = echo_canceller ]; then \
	        if [ $$code -eq 0 ]; then proved=$$((proved + 1)); else failed="$$failed $$patch"; fi; \
	    fi; \
	done; \
	echo "survivor-equivalence: summary (job | verdict | wall | exit | keys let off)"; \
	sed 's/^/survivor-equivalence:   /' $(EQV_OUT)/summary_$@.txt; \
	if [ -n "$$failed" ] || [ $$proved -eq 0 ]; then \
	    echo "survivor-equivalence: FAILED, not proved equal in the block:$${failed:- none checked there}"; exit 1; \
	fi; \
	echo "survivor-equivalence: PASS, $$proved survivors proved equal in the block"
