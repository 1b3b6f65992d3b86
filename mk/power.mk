# ============================================================================
# power.mk : idle power ratio and clock-gate share
# ============================================================================

# ---------------------------------------------------------------- settings

POWER_WORK    ?= $(BUILD)/power
POWER_NETLIST ?= $(STAGES)/1_synth.v
POWER_SC_LIB  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAM_V  := $(foreach m,$(SRAMS),$(SRAM_KIT)/verilog/$(m).v)
POWER_SRAM_LIB = $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)

POWER_BENCH   ?= $(addprefix $(ROOT)/tb/,nsd_tb_pkg.sv nsd_tb_ahb.sv nsd_tb_dump.sv nsd_tb_sym.sv \
                   nsd_tb_dec.sv guarana_nsd_tb.sv)
POWER_INCLUDE ?= $(ROOT)/tb
POWER_RUN     ?= +test=workload +period_ns=12.219

# ---------------------------------------------------------------- runs

POWER_ARGS = --netlist      $(POWER_NETLIST) \
             --work         $(POWER_WORK) \
             $(POWER_COMMON)

POWER_COMMON = --liberty      $(POWER_SC_LIB) \
               --sram-liberty $(POWER_SRAM_LIB) \
               --sram-model   $(POWER_SRAM_V) \
               --sdc          $(ROOT)/constraints/func.sdc \
               --include      $(POWER_INCLUDE) \
               --bench        $(POWER_BENCH) \
               --plusargs     "$(POWER_RUN)" \
               --root         $(ROOT)

.PHONY: power-idle
power-idle: $(POWER_NETLIST) views
	mkdir -p $(POWER_WORK)
	python3 $(ROOT)/scripts/idle_power.py $(POWER_ARGS) | tee $(POWER_WORK)/idle_power.log

# Gated-flop share alone, in seconds instead of the workload's simulation time
.PHONY: power-gating
power-gating: $(POWER_NETLIST) views
	mkdir -p $(POWER_WORK)
	python3 $(ROOT)/scripts/idle_power.py $(POWER_ARGS) --gating-only \
	  | tee $(POWER_WORK)/gating.log

# ---------------------------------------------------------------- bad input

# Every clock gate's enable tied high in a copy of the netlist: the idle
# window then burns close to full power, and the check must fail on it.
POWER_BAD_NETLIST := $(POWER_WORK)/bad/ungated.v

.PHONY: power-idle-bad
power-idle-bad: $(POWER_NETLIST) views
	mkdir -p $(POWER_WORK)/bad
	sed -E 's/\.GATE\([^)]*\)/.GATE(1'"'"'b1)/g' $(POWER_NETLIST) > $(POWER_BAD_NETLIST)
	if python3 $(ROOT)/scripts/idle_power.py --netlist $(POWER_BAD_NETLIST) --work $(POWER_WORK)/bad $(POWER_COMMON) \
	    > $(POWER_WORK)/bad/idle_power.log 2>&1; then \
	  echo "power-idle-bad: the check passed an ungated netlist"; exit 1; \
	fi
	grep -q '^IDLE POWER FAIL: idle ratio' $(POWER_WORK)/bad/idle_power.log
	grep '^IDLE POWER FAIL' $(POWER_WORK)/bad/idle_power.log
	@echo "power-idle-bad: failed as it should"
