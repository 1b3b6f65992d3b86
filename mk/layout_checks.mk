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

LAYOUT_RUN = $(LAYOUT_SCRIPTS)/check_rules.sh --db $(2) --checks $(1) --hooks $(HOOKS) $(3)

# The rule checks on a database or DEF of the chip team's own, for example
#   make check-rules DB=chip.odb SCOPE='u_nsd/*' OUTLINE='100 200 3025.36 2150.24' \
#        TRUNK_CELLS='u_nsd/clock_trunk_*'
#   make check-rules DEF=chip.def LEF='tech.lef cells.lef sram.lef' ...
# Without DB or DEF they run on the block's final database.
RULES_DESIGN = $(if $(DEF),--def $(DEF) $(foreach lef,$(LEF),--lef $(lef)),--db $(or $(DB),$(LAYOUT_FINAL)))
RULES_SCOPE  = $(if $(SCOPE),--scope '$(SCOPE)') $(if $(OUTLINE),--outline '$(OUTLINE)') \
               $(if $(TRUNK_CELLS),--trunk-cells '$(TRUNK_CELLS)') $(if $(TRUNK_NETS),--trunk-nets '$(TRUNK_NETS)') \
               $(if $(CHECKS),--checks $(CHECKS))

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

# Outline, macros and pins of a database, as the tables of the integration notes
.PHONY: pin-table
pin-table:
	NSD_DB=$(or $(DB),$(LAYOUT_FINAL)) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/pin_table.tcl

.PHONY: check-rules
check-rules:
	mkdir -p $(LAYOUT_WORK)
	$(LAYOUT_SCRIPTS)/check_rules.sh $(RULES_DESIGN) $(RULES_SCOPE) --hooks $(HOOKS) | tee $(LAYOUT_WORK)/rules.log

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
BAD_REASON_trunks      := no trunk net found

# The third argument, when given, names the bad input where it differs from
# the check.
define expect_failure
if $(2) | tee $(LAYOUT_WORK)/$(or $(3),$(1))_bad.log; then \
  echo "check-$(or $(3),$(1))-bad: the check passed a bad input"; exit 1; \
fi
grep -q '^CHECK $(1) FAIL: .*$(BAD_REASON_$(or $(3),$(1)))' $(LAYOUT_WORK)/$(or $(3),$(1))_bad.log
@echo "check-$(or $(3),$(1))-bad: failed as it should"
endef

PLANT = NSD_FAULT=$(1) NSD_DB=$(LAYOUT_FINAL) NSD_OUT=$(LAYOUT_WORK)/$(1)_bad.odb NSD_HOOKS=$(HOOKS) \
  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/plant_layout_fault.tcl | tee $(LAYOUT_WORK)/$(1)_plant.log

.PHONY: check-layout-bad check-trunks-bad $(addsuffix -bad,$(addprefix check-,$(LAYOUT_CHECKS)))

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

# Where the final database already fails a check for the planted reason, the
# planted fault shows only in the figure, so the figure of the copy must
# exceed that of the final database.
define expect_more
grep -q '^CHECK $(1) \(PASS\|FAIL: \)' $(LAYOUT_WORK)/$(1)_good.log
before=$$(sed -n '/^CHECK $(1) FAIL: /s/.*[^0-9]\([0-9][0-9]*\) $(BAD_REASON_$(1)).*/\1/p' $(LAYOUT_WORK)/$(1)_good.log); \
after=$$(sed -n '/^CHECK $(1) FAIL: /s/.*[^0-9]\([0-9][0-9]*\) $(BAD_REASON_$(1)).*/\1/p' $(LAYOUT_WORK)/$(1)_bad.log); \
echo "check-$(1)-bad: $(BAD_REASON_$(1)): $${before:-0} on the final database, $${after:-0} on the copy"; \
test -n "$$after" && test "$$after" -gt "$${before:-0}"
endef

# Wires on reserved tracks and on the wrong layers, or a cell pushed against
# a padded neighbour
check-tracks-bad check-layers-bad check-padding-bad: check-%-bad:
	mkdir -p $(LAYOUT_WORK)
	$(call PLANT,$*)
	$(call expect_failure,$*,$(call LAYOUT_RUN,$*,$(LAYOUT_WORK)/$*_bad.odb))
	$(call LAYOUT_RUN,$*,$(LAYOUT_FINAL)) > $(LAYOUT_WORK)/$*_good.log || true
	$(call expect_more,$*)

# The layer check given a trunk cell pattern that matches nothing, as in a
# chip database whose block prefix was left out
check-trunks-bad:
	mkdir -p $(LAYOUT_WORK)
	$(call expect_failure,layers,$(call LAYOUT_RUN,layers,$(LAYOUT_FINAL),--trunk-cells 'no_such_prefix/clock_trunk_*'),trunks)

check-layout-bad:
	@failed=""; \
	for name in $(LAYOUT_CHECKS) trunks; do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) check-$$name-bad || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout-bad: FAIL:$$failed"; exit 1; fi; \
	echo "check-layout-bad: PASS"
