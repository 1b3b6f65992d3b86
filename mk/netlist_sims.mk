# ============================================================================
# netlist_sims.mk : scan flush and four-state netlist simulations
# ============================================================================

# ---------------------------------------------------------------- settings

SIMS_WORK     ?= $(BUILD)/netlist_sims
SIMS_NETLIST  ?= $(STAGES)/6_final.v
SCAN_NETLIST  ?= $(SIMS_NETLIST)
XPROP_NETLIST ?= $(SIMS_NETLIST)

# Bad inputs: the synthesized netlist has no chains, and the planted faults
# are made from the netlist under test.
SCAN_UNSTITCHED ?= $(STAGES)/1_synth.v

SIMS_ARGS = --pdk-root $(PDK_ROOT) --srams $(SRAMS)
SCAN      = python3 $(ROOT)/scripts/scan_flush.py $(SIMS_ARGS)
XPROP     = python3 $(ROOT)/scripts/xprop_sim.py $(SIMS_ARGS)

# ---------------------------------------------------------------- checks

SCAN_RUN  = mkdir -p $(SIMS_WORK)/scan && \
            $(SCAN) --netlist $(SCAN_NETLIST) --work $(SIMS_WORK)/scan \
            | tee $(SIMS_WORK)/scan/scan_flush.log
XPROP_RUN = mkdir -p $(SIMS_WORK)/xprop && \
            $(XPROP) --netlist $(XPROP_NETLIST) --work $(SIMS_WORK)/xprop \
            | tee $(SIMS_WORK)/xprop/xprop_sim.log

.PHONY: check-scan
check-scan:
	$(SCAN_RUN)

.PHONY: check-xprop
check-xprop:
	$(XPROP_RUN)

# Both run even when the first fails
.PHONY: check-netlist-sims
check-netlist-sims:
	status=0; \
	{ $(SCAN_RUN); } || status=1; \
	{ $(XPROP_RUN); } || status=1; \
	exit $$status

# ---------------------------------------------------------------- bad inputs

# Each run must end with a FAIL line, and its log must name the fault.
# $(1) case, $(2) command, $(3) expected problem
define expect_fail
	mkdir -p $(SIMS_WORK)/bad/$(1)
	if $(2) --work $(SIMS_WORK)/bad/$(1) > $(SIMS_WORK)/bad/$(1).log 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; \
	fi; \
	last=$$(tail -n 1 $(SIMS_WORK)/bad/$(1).log); \
	[[ $$last =~ ^CHECK\ [a-z_]+\ FAIL:\  ]] \
	  || { echo "$(1): no FAIL line"; tail -n 5 $(SIMS_WORK)/bad/$(1).log; exit 1; }; \
	grep -Eq '$(3)' $(SIMS_WORK)/bad/$(1).log \
	  || { echo "$(1): failed for another reason"; tail -n 5 $(SIMS_WORK)/bad/$(1).log; exit 1; }; \
	echo "$(1): $$last"
endef

.PHONY: check-netlist-sims-bad
check-netlist-sims-bad:
	$(call expect_fail,scan_unstitched,$(SCAN) --netlist $(SCAN_UNSTITCHED),chain 0 broken)
	$(call expect_fail,scan_swap,$(SCAN) --netlist $(SCAN_NETLIST) --plant swap,scan flops on no chain|broken)
	$(call expect_fail,scan_gate,$(SCAN) --netlist $(SCAN_NETLIST) --plant gate,not seen at scan_out|bits wrong at scan_out)
	$(call expect_fail,xprop_no_reset,$(XPROP) --netlist $(XPROP_NETLIST) --skip-reset both,unknown after reset .*dump_ready.*ahb_hreadyout)
	$(call expect_fail,xprop_no_core_reset,$(XPROP) --netlist $(XPROP_NETLIST) --skip-reset core,unknown after reset .*dump_ready)
	$(call expect_fail,xprop_no_ahb_reset,$(XPROP) --netlist $(XPROP_NETLIST) --skip-reset ahb,unknown after reset .*ahb_hreadyout)
