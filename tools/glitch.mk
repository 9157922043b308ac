# Glitch power of the routed netlist (poppy and laypnr)

GLITCH_RELEASE ?= build/signoff/release_2_0
GLITCH_NETLIST ?= $(GLITCH_RELEASE)/layout/final.v
GLITCH_DEF ?= $(GLITCH_RELEASE)/layout/final.def
GLITCH_SPEF ?= $(GLITCH_RELEASE)/parasitics/TT.spef
GLITCH_POWER ?= $(GLITCH_RELEASE)/power/instances.tsv
GLITCH_SDC ?= flow/constraints/func.sdc
GLITCH_OUT ?= build/glitch
GLITCH_FROM_NS ?= 3000
GLITCH_UNTIL_NS ?= 5000

# Count from a quarter cycle after a falling edge, where no event lies in the zero-delay run. A bound on
# an edge would put that edge's events into the starting values of one run and into the toggles of the other.
GLITCH_COUNT_FROM_NS ?= 3000.25
GLITCH_COUNT_UNTIL_NS ?= 4999.25
GLITCH_THREADS ?= 4
GLITCH_TEST ?= +test=workload +seed=1 +period_ns=1.0
GLITCH_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Read the platform's library lists without the rule that makes them, as the equivalence check does
ifeq ($(PLATFORM_LIBS_TT),)
ifneq ($(wildcard build/platform/platform.mk),)
$(eval $(file < build/platform/platform.mk))
endif
endif
GLITCH_LIBS ?= $(PLATFORM_LIBS_TT) $(PLATFORM_MACRO_LIB)
GLITCH_LEFS ?= $(PLATFORM_TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_MACRO_LEF)

GLITCH_SDF := $(GLITCH_OUT)/final_TT.sdf
GLITCH_MODELS := $(GLITCH_OUT)/cells.v
GLITCH_FILES := $(GLITCH_OUT)/files.f
GLITCH_ZERO_VCD := $(GLITCH_OUT)/zero/window.vcd
GLITCH_TIMED_VCD := $(GLITCH_OUT)/timed/window.vcd
GLITCH_PORTS_VCD := $(GLITCH_OUT)/ports/ports.vcd
GLITCH_PNR_VARS = GLITCH_LIBS="$(GLITCH_LIBS)" GLITCH_LEFS="$(GLITCH_LEFS)" GLITCH_DEF=$(GLITCH_DEF) \
                  GLITCH_SPEF=$(GLITCH_SPEF) GLITCH_SDC=$(GLITCH_SDC)
GLITCH_SIM = $(SIM_EXE) sim -f $(abspath $(GLITCH_FILES)) --top echo_canceller_tb --seed 1 \
             --threads $(GLITCH_THREADS) --build-threads $(GLITCH_THREADS) $(GLITCH_TEST) \
             +glitch_from_ns=$(GLITCH_FROM_NS) +glitch_until_ns=$(GLITCH_UNTIL_NS)

.PHONY: glitch glitch-sdf glitch-zero glitch-timed glitch-profile

glitch-sdf: $(GLITCH_SDF)
glitch-zero: $(GLITCH_ZERO_VCD)
glitch-timed: $(GLITCH_TIMED_VCD)

# Write the routed delays at the typical corner
$(GLITCH_SDF): $(GLITCH_DEF) $(GLITCH_SPEF) $(GLITCH_SDC) scripts/glitch_sdf.tcl
	@mkdir -p $(@D)
	$(GLITCH_PNR_VARS) GLITCH_SDF=$@ $(PNR_EXE) -exit -no_init -threads $(GLITCH_THREADS) scripts/glitch_sdf.tcl \
	    > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; exit 1; }

# Rename the kit's RVT models to every flavour of the netlist
$(GLITCH_MODELS): $(GLITCH_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(GLITCH_CELL_MODELS) --netlist $(GLITCH_NETLIST) -o $@

$(GLITCH_FILES): $(GLITCH_MODELS)
	printf '%s\n' $(abspath rtl/echo_canceller_pkg.sv tb/echo_canceller_model_pkg.sv tb/fakeram_256x64.sv) \
	    $(abspath $(GLITCH_MODELS) $(GLITCH_NETLIST)) $(abspath tb/echo_canceller_tb.sv scripts/glitch_window.sv) > $@

# Run the workload without delays
$(GLITCH_ZERO_VCD): $(GLITCH_FILES) scripts/glitch_window.sv
	@mkdir -p $(@D)
	cd $(@D) && $(GLITCH_SIM) -nospecify --cache cache +glitch_vcd=$(notdir $@) > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@grep -q "BENCH PASS" $(@D)/run.log && echo "glitch-zero: BENCH PASS"

# Run it again with the routed delays and no timing checks. This takes about 30 minutes.
$(GLITCH_TIMED_VCD): $(GLITCH_FILES) $(GLITCH_SDF) scripts/glitch_window.sv
	@mkdir -p $(@D)
	cd $(@D) && $(GLITCH_SIM) -sdf typ:echo_canceller_tb.dut=$(abspath $(GLITCH_SDF)) +notimingchecks --cache cache \
	    +glitch_vcd=$(notdir $@) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -q "BENCH PASS" $(@D)/run.log && echo "glitch-timed: BENCH PASS"

# Count both windows and price the extra toggles
glitch: $(GLITCH_ZERO_VCD) $(GLITCH_TIMED_VCD)
	python3 scripts/glitch_toggles.py --zero $(GLITCH_ZERO_VCD) --timed $(GLITCH_TIMED_VCD) \
	    --from-ns $(GLITCH_COUNT_FROM_NS) --until-ns $(GLITCH_COUNT_UNTIL_NS) --netlist $(GLITCH_NETLIST) --spef $(GLITCH_SPEF) \
	    --liberty $(PLATFORM_LIBS_TT) --instances $(GLITCH_POWER) --nets $(GLITCH_OUT)/nets.tsv \
	    > $(GLITCH_OUT)/glitch.tsv || { cat $(GLITCH_OUT)/glitch.tsv; exit 1; }
	cat $(GLITCH_OUT)/glitch.tsv

# Dump the ports of the whole test for the place-and-route tool's own replay
$(GLITCH_PORTS_VCD): $(GLITCH_FILES) scripts/glitch_window.sv
	@mkdir -p $(@D)
	cd $(@D) && $(GLITCH_SIM) -nospecify --cache cache +glitch_ports +glitch_vcd=$(notdir $@) > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }

# Price the glitches with the tool's own replay of the ports
glitch-profile: $(GLITCH_PORTS_VCD)
	$(GLITCH_PNR_VARS) GLITCH_PORTS_VCD=$(GLITCH_PORTS_VCD) GLITCH_PORTS_SCOPE=echo_canceller_tb/dut \
	    $(PNR_EXE) -exit -no_init -threads $(GLITCH_THREADS) tools/glitch_profile.tcl > $(GLITCH_OUT)/profile.log 2>&1 \
	    || { tail -20 $(GLITCH_OUT)/profile.log; exit 1; }
	grep "^glitch_profile:" $(GLITCH_OUT)/profile.log
