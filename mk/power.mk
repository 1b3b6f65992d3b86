# ============================================================================
# power.mk : idle power ratio and clock-gate share
# ============================================================================

# ---------------------------------------------------------------- settings

POWER_WORK    ?= $(BUILD)/power
POWER_NETLIST ?= $(STAGES)/1_synth.v
POWER_SC_LIB  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAM_V  := $(foreach m,$(SRAMS),$(SRAM_KIT)/verilog/$(m).v)
POWER_SRAM_LIB = $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)

# The routed netlist is read with the SPEF written beside it. The synthesized
# netlist has no wires and is read without one.
POWER_SPEF    ?= $(if $(filter %/6_final.v,$(POWER_NETLIST)),$(POWER_NETLIST:.v=.spef))

POWER_BENCH   ?= $(addprefix $(ROOT)/tb/,nsd_tb_pkg.sv nsd_tb_ahb.sv nsd_tb_dump.sv nsd_tb_sym.sv \
                   nsd_tb_dec.sv guarana_nsd_tb.sv)
POWER_INCLUDE ?= $(ROOT)/tb
POWER_RUN     ?= +test=workload +period_ns=12.219

# ---------------------------------------------------------------- runs

POWER = python3 $(ROOT)/scripts/idle_power.py \
          --netlist      $(POWER_NETLIST) \
          $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
          --work         $(POWER_WORK) \
          --liberty      $(POWER_SC_LIB) \
          --sram-liberty $(POWER_SRAM_LIB) \
          --sram-model   $(POWER_SRAM_V) \
          --sdc          $(ROOT)/constraints/func.sdc \
          --include      $(POWER_INCLUDE) \
          --bench        $(POWER_BENCH) \
          --plusargs     "$(POWER_RUN)" \
          --root         $(ROOT)

.PHONY: power-idle
power-idle: $(POWER_NETLIST) $(POWER_SPEF) views
	mkdir -p $(POWER_WORK)
	$(POWER) | tee $(POWER_WORK)/idle_power.log

# Gated-flop share alone, in seconds instead of the workload's simulation time
.PHONY: power-gating
power-gating: $(POWER_NETLIST) views
	mkdir -p $(POWER_WORK)
	$(POWER) --gating-only | tee $(POWER_WORK)/gating.log

# ---------------------------------------------------------------- bad input

# Every pin below a clock gate takes the activity of its free-running clock
# port in both windows. The bench and its simulation stay as they are, so the
# run reuses the traces of power-idle while their inputs are unchanged.
POWER_BAD_LOG := $(POWER_WORK)/bad/idle_power.log

.PHONY: power-idle-bad
power-idle-bad: $(POWER_NETLIST) $(POWER_SPEF) views
	mkdir -p $(POWER_WORK)/bad
	if $(POWER) --plant free-running-gated-clocks > $(POWER_BAD_LOG) 2>&1; then \
	  echo "power-idle-bad: passed with free-running gated clocks"; tail -n 5 $(POWER_BAD_LOG); exit 1; \
	fi
	grep -q '^planted .* [1-9][0-9]* changed$$' $(POWER_BAD_LOG) \
	  || { echo "power-idle-bad: nothing planted"; tail -n 5 $(POWER_BAD_LOG); exit 1; }
	last=$$(tail -n 1 $(POWER_BAD_LOG)); \
	[[ $$last =~ ^CHECK\ idle_power\ FAIL:\ idle\ ratio\ [0-9.]+%\ above ]] \
	  || { echo "power-idle-bad: failed for another reason"; tail -n 5 $(POWER_BAD_LOG); exit 1; }; \
	echo "power-idle-bad: $$last"
