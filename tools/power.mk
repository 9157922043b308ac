# Register changes in the workload, from the simulator's VCD of the RTL

.PHONY: register-changes

REGISTER_TRACE_OUT := build/power
REGISTER_TRACE := $(REGISTER_TRACE_OUT)/workload_$(SYNTH_NAME).vcd
BENCH_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RTL_DESIGN)'))['bench']['files']))")
REGISTER_PRICES ?=

register-changes: $(SYNTH_NETLIST)
	@mkdir -p $(REGISTER_TRACE_OUT)
	$(SIM_EXE) sim --top echo_canceller_tb --timescale 1ns/1ps -Itb -Irtl --threads 4 --build-threads 4 \
	    --cache $(REGISTER_TRACE_OUT)/cache_$(SYNTH_NAME) tb/fakeram_256x64.sv \
	    $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_SOURCES) $(BENCH_SOURCES) \
	    scripts/register_trace.sv +test=workload +seed=1 +period_ns=1.0 +trace=$(REGISTER_TRACE) \
	    > $(REGISTER_TRACE_OUT)/workload_$(SYNTH_NAME).log 2>&1 || { tail -20 $(REGISTER_TRACE_OUT)/workload_$(SYNTH_NAME).log; exit 1; }
	@tail -1 $(REGISTER_TRACE_OUT)/workload_$(SYNTH_NAME).log
	python3 scripts/register_changes.py $(REGISTER_TRACE) --registers $(SYNTH_OUT)/registers.tsv \
	    $(if $(REGISTER_PRICES),--clock-only $(REGISTER_PRICES)) > $(REGISTER_TRACE_OUT)/register_changes_$(SYNTH_NAME).txt
	@head -12 $(REGISTER_TRACE_OUT)/register_changes_$(SYNTH_NAME).txt
