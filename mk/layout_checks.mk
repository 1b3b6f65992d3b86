# ============================================================================
# layout_checks.mk : own layout checks and their planted faults
# ============================================================================

# ---------------------------------------------------------------- settings

LAYOUT_WORK      ?= $(BUILD)/layout_checks
LAYOUT_SYNTH     ?= $(STAGES)/1_synth.odb
LAYOUT_FLOORPLAN ?= $(STAGES)/2_floorplan.odb
LAYOUT_FINAL     ?= $(STAGES)/6_final.odb

# Clock parasitics: 'spef' reads <corner>.spef of a whole sign-off run from
# CLOCK_SPEF, 'placement' and 'global_routing' estimate them in the session.
CLOCK_PARASITICS ?= spef
CLOCK_SPEF       ?= $(BUILD)/signoff/$(DESIGN)/parasitics
CLOCK_MODES      ?= func shift

# Standard-cell Liberty of the slow and fast corners, as config.mk names them,
# and of the typical corner, which sign-off times too
CLOCK_LIBS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/, \
  $(shell sed -nE 's/^export (SLOW|FAST)_LIB_FILES *= *\$$\(NSD_SC_LIB\)\/([^ ]+\.lib).*/\2/p' $(ROOT)/flow/config.mk) \
  sky130_fd_sc_hd__tt_025C_1v80.lib)

LAYOUT_CHECKS   := utilization clock tracks layers padding
LAYOUT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
LAYOUT_OPENROAD  = openroad -no_init -threads 4 -exit
LAYOUT_SCRIPTS   = $(ROOT)/scripts

UTILIZATION_RUN = NSD_SYNTH_DB=$(LAYOUT_SYNTH) NSD_FLOORPLAN_DB=$(LAYOUT_FLOORPLAN) NSD_FINAL_DB=$(1) \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_utilization.tcl

CLOCK_RUN = NSD_DB=$(1) NSD_OUT=$(2) NSD_VIEWS=$(VIEWS) NSD_SDC_DIR=$(ROOT)/constraints \
  NSD_MODES="$(CLOCK_MODES)" NSD_CORNER_LIBS="$(CLOCK_LIBS)" NSD_PARASITICS=$(CLOCK_PARASITICS) \
  NSD_SPEF_DIR=$(CLOCK_SPEF) NSD_SPEF_DB=$(LAYOUT_FINAL) NSD_HOOKS=$(HOOKS) FLOW_HOME=$(FLOW_HOME) \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock.tcl

LAYOUT_RUN = NSD_DB=$(2) NSD_HOOKS=$(HOOKS) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_$(1).tcl

# ---------------------------------------------------------------- checks

.PHONY: check-layout $(addprefix check-,$(LAYOUT_CHECKS))

check-utilization:
	mkdir -p $(LAYOUT_WORK)
	$(call UTILIZATION_RUN,$(LAYOUT_FINAL)) | tee $(LAYOUT_WORK)/utilization.log

check-clock: views
	mkdir -p $(LAYOUT_WORK)/clock
	$(call CLOCK_RUN,$(LAYOUT_FINAL),$(LAYOUT_WORK)/clock) | tee $(LAYOUT_WORK)/clock.log

check-tracks check-layers check-padding: check-%:
	mkdir -p $(LAYOUT_WORK)
	$(call LAYOUT_RUN,$*,$(LAYOUT_FINAL)) | tee $(LAYOUT_WORK)/$*.log

# Every check runs, and the target fails if one of them failed.
check-layout:
	@failed=""; \
	for name in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout: FAIL:$$failed"; exit 1; fi; \
	echo "check-layout: PASS"

# ---------------------------------------------------------------- planted faults

# Each target plants one fault in a copy of the database and succeeds only
# when its check then fails for the planted reason, given here.
BAD_REASON_utilization := above the 70% limit
BAD_REASON_clock       := clk skew over
BAD_REASON_tracks      := met4 shapes on reserved tracks
BAD_REASON_layers      := shapes outside met1 to met4 on other nets
BAD_REASON_padding     := padding sites taken by other cells

define expect_failure
if $(2) | tee $(LAYOUT_WORK)/$(1)_bad.log; then \
  echo "check-$(1)-bad: the check passed a planted fault"; exit 1; \
fi
grep -q '^CHECK $(1) FAIL: .*$(BAD_REASON_$(1))' $(LAYOUT_WORK)/$(1)_bad.log
@echo "check-$(1)-bad: failed as it should"
endef

PLANT = NSD_FAULT=$(1) NSD_DB=$(LAYOUT_FINAL) NSD_OUT=$(LAYOUT_WORK)/$(1)_bad.odb NSD_HOOKS=$(HOOKS) \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/plant_layout_fault.tcl | tee $(LAYOUT_WORK)/$(1)_plant.log

.PHONY: check-layout-bad $(addsuffix -bad,$(addprefix check-,$(LAYOUT_CHECKS)))

# Standard cells added to the final database until it passes 75% of the core
check-utilization-bad:
	mkdir -p $(LAYOUT_WORK)
	$(call PLANT,utilization)
	$(call expect_failure,utilization,$(call UTILIZATION_RUN,$(LAYOUT_WORK)/utilization_bad.odb))

# A chain of delay cells ahead of one register's clock pin
check-clock-bad: views
	mkdir -p $(LAYOUT_WORK)/clock_bad
	$(call PLANT,clock)
	$(call expect_failure,clock,$(call CLOCK_RUN,$(LAYOUT_WORK)/clock_bad.odb,$(LAYOUT_WORK)/clock_bad))

# Wires on reserved tracks and on the wrong layers, or a cell pushed against
# a padded neighbour
check-tracks-bad check-layers-bad check-padding-bad: check-%-bad:
	mkdir -p $(LAYOUT_WORK)
	$(call PLANT,$*)
	$(call expect_failure,$*,$(call LAYOUT_RUN,$*,$(LAYOUT_WORK)/$*_bad.odb))

check-layout-bad:
	@failed=""; \
	for name in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) check-$$name-bad || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout-bad: FAIL:$$failed"; exit 1; fi; \
	echo "check-layout-bad: PASS"
