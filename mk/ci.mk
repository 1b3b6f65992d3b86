# ============================================================================
# ci.mk : continuous integration on a clean checkout
# ============================================================================

# ---------------------------------------------------------------- settings

CI_WORK    := $(BUILD)/ci
CI_VARIANT := ci
CI_RESULTS := $(CI_WORK)/orfs/results/sky130hd/$(DESIGN)/$(CI_VARIANT)
CI_GP      := $(CI_RESULTS)/3_3_place_gp.odb
CI_PLACED  := $(CI_RESULTS)/3_place.odb

# Threads of each branch, for 15 cores with all branches running at once.
# Verify, held up by its mutants, is the longest branch. Global placement
# kept two cores busy at 4 threads, so the flow gets no more.
CI_FLOW_THREADS  ?= 4
CI_CHECK_THREADS ?= 2
CI_EARLY_JOBS    ?= 2
CI_VERIFY_JOBS   ?= 8
CI_BOUND_JOBS    ?= 2

# ---------------------------------------------------------------- entry

# The sources, the bound and the layout branch run side by side under
# make -j. The product stages are built by a serial make first, because the
# flow's own make would otherwise run the do- steps of a stage at the same
# time. The bad inputs of the two layout checks run beside the early
# sign-off, which takes longer.
.PHONY: ci ci-layout
ci: VERIFY_JOBS := $(CI_VERIFY_JOBS)
ci: BOUND_JOBS  := $(CI_BOUND_JOBS)
ci: verify check-bound ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j1 floorplan
	$(MAKE) --no-print-directory ci-flow ci-early ci-floorplan ci-flow-bad ci-floorplan-bad

# ---------------------------------------------------------------- placement for CI

# A variant of the place stage in its own work folder, with neither
# timing-driven nor routability-driven global placement. Density, padding and
# hooks are the product's, and the product stages are only read. The flow's
# metric reports are skipped because CI reads none of them.
CI_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
          DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(CI_WORK)/orfs FLOW_VARIANT=$(CI_VARIANT) \
          NSD_RTL="$(NSD_RTL)" NSD_VIEWS=$(VIEWS) NUM_CORES=$(CI_FLOW_THREADS) \
          GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

$(CI_GP): $(STAGES)/place.key $(STAGES)/2_floorplan.odb
	mkdir -p $(CI_RESULTS)
	cp $(STAGES)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	rm -f $(CI_RESULTS)/3_*
	$(CI_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Detailed placement straight from global placement, with the product's
# padding. Resizing and setup repair are left out because no CI check judges
# sizes or slack, and on this placement repair_design alone was still running
# after 12 minutes at 4 threads.
$(CI_PLACED): $(CI_GP)
	cp $(CI_GP) $(CI_RESULTS)/3_4_place_resized.odb
	$(CI_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: ci-place
ci-place: $(CI_PLACED)

# ---------------------------------------------------------------- constraints, macros and supplies

.PHONY: ci-flow
ci-flow: $(CI_GP)
	for sdc in $(SDC_FILES); do \
	  NSD_DB=$< NSD_VIEWS=$(VIEWS) NSD_SDC_FILES=$$sdc NSD_OUT=$(CI_WORK) \
	    openroad -no_init -threads $(CI_CHECK_THREADS) -exit $(ROOT)/flow/scripts/check_setup.tcl \
	    | tee $(CI_WORK)/check_setup_$$(basename $$sdc .sdc).log; \
	done

# ---------------------------------------------------------------- early sign-off

.PHONY: ci-early
ci-early: $(CI_PLACED)
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff_early -j $(CI_EARLY_JOBS)

# ---------------------------------------------------------------- floorplan and scan targets

.PHONY: ci-floorplan
ci-floorplan: $(CI_PLACED)
	NSD_STAGE=place NSD_DB=$< NSD_SYNTH_DB=$(STAGES)/1_synth.odb NSD_VIEWS=$(VIEWS) \
	  openroad -no_init -threads $(CI_CHECK_THREADS) -exit $(ROOT)/scripts/check_floorplan.tcl \
	  | tee $(CI_WORK)/check_floorplan.log

# ================================================================ bad inputs

# Each planted fault must make its check exit non-zero with a FAIL line of
# the planted kind. Both checks read the CI placement, as in ci-flow and
# ci-floorplan.
# A bare ) inside $(foreach) would end the call
rparen := )

CI_SETUP_FAULTS := unconstrained nomatch macro supply
CI_SETUP_REASON_unconstrained := FAIL: .*unconstrained
CI_SETUP_REASON_nomatch       := FAIL: .*no_such_port
CI_SETUP_REASON_macro         := FAIL: macro .* off the manufacturing grid
CI_SETUP_REASON_supply        := FAIL: supply pin .*/VPWR is not on a POWER net

CI_FLOORPLAN_FAULTS := utilization channels pins orientation blockages access edges layers padding spacing scan

# $(1) name, $(2) faults, $(3) command, with $$fault and $$out set
define ci_expect_fail
	missed=(); \
	for fault in $(2); do \
	  out=$(CI_WORK)/bad/$(1)/$$fault; \
	  mkdir -p $$out; \
	  if $(3) > $$out/run.log 2>&1; then \
	    echo "$$fault: passed"; missed+=($$fault); \
	  elif ! grep -Eq "$$(reason $$fault)" $$out/run.log; then \
	    echo "$$fault: failed for another reason"; grep -E '^FAIL|^check_' $$out/run.log | head -n 5; \
	    missed+=($$fault); \
	  else \
	    echo "$$fault: $$(grep -Em 1 "$$(reason $$fault)" $$out/run.log)"; \
	  fi; \
	done; \
	total=$$(echo $(2) | wc -w); \
	if [ $${#missed[@]} -gt 0 ]; then \
	  echo "CHECK $(1) FAIL: $${#missed[@]} of $$total planted faults not caught ($${missed[*]})"; exit 1; \
	fi; \
	echo "CHECK $(1) PASS: $$total of $$total planted faults caught"
endef

.PHONY: ci-flow-bad ci-floorplan-bad
ci-flow-bad: $(CI_GP)
	reason() { case $$1 in $(foreach f,$(CI_SETUP_FAULTS),$(f)$(rparen) echo '$(CI_SETUP_REASON_$(f))' ;;) esac; }; \
	$(call ci_expect_fail,ci-flow-bad,$(CI_SETUP_FAULTS), \
	  NSD_FAULT=$$fault NSD_DB=$< NSD_VIEWS=$(VIEWS) NSD_SDC_FILES="$(SDC_FILES)" NSD_OUT=$$out \
	  openroad -no_init -threads $(CI_CHECK_THREADS) -exit $(ROOT)/flow/scripts/check_setup.tcl)

ci-floorplan-bad: $(CI_PLACED)
	reason() { echo "^FAIL $$1: "; }; \
	$(call ci_expect_fail,ci-floorplan-bad,$(CI_FLOORPLAN_FAULTS), \
	  NSD_FAULT=$$fault NSD_STAGE=place NSD_DB=$< NSD_SYNTH_DB=$(STAGES)/1_synth.odb NSD_VIEWS=$(VIEWS) \
	  openroad -no_init -threads $(CI_CHECK_THREADS) -exit $(ROOT)/scripts/check_floorplan.tcl)
