# ============================================================================
# bound.mk : dump latency to context write-back on the bench
# ============================================================================

# ---------------------------------------------------------------- settings

BOUND_WORK  ?= $(BUILD)/cycle_bound
BOUND_LIMIT ?= 14
BOUND_JOBS  ?= 3

# The register map run drives no dump. A listed run that takes one fails.
BOUND_WITHOUT_DUMPS ?= test=ahb,seed=12

BOUND = python3 $(ROOT)/scripts/cycle_bound.py --root $(ROOT) --pdk-root $(PDK_ROOT) \
        --limit $(BOUND_LIMIT) --jobs $(BOUND_JOBS) --without-dumps $(BOUND_WITHOUT_DUMPS)

# ---------------------------------------------------------------- check

.PHONY: check-bound
check-bound:
	mkdir -p $(BOUND_WORK)/rtl
	$(BOUND) --work $(BOUND_WORK)/rtl | tee $(BOUND_WORK)/rtl/cycle_bound.log

# ---------------------------------------------------------------- bad inputs

# Copies of the RTL with extra register stages on the context write port.
# One stage keeps 14 cycles from acceptance but takes 15 from the port, so
# only the port figure fails. Two stages take 15 from acceptance.
BOUND_BAD_REASON_1 := latency over $(BOUND_LIMIT) cycles: 0 dumps from acceptance .*, [1-9][0-9]* from the port
BOUND_BAD_REASON_2 := latency over $(BOUND_LIMIT) cycles: [1-9][0-9]* dumps from acceptance

# $(1) number of stages
define bound_expect_fail
	mkdir -p $(BOUND_WORK)/bad/stage_$(1)
	log=$(BOUND_WORK)/bad/stage_$(1)/cycle_bound.log; \
	if $(BOUND) --plant $(1) --work $(BOUND_WORK)/bad/stage_$(1) > $$log 2>&1; then \
	  echo "stage_$(1): passed on a bad input"; exit 1; \
	fi; \
	last=$$(tail -n 1 $$log); \
	[[ $$last =~ ^CHECK\ bound\ FAIL:\  ]] \
	  || { echo "stage_$(1): no FAIL line"; tail -n 5 $$log; exit 1; }; \
	grep -Eq '^CHECK bound FAIL: $(BOUND_BAD_REASON_$(1))' $$log \
	  || { echo "stage_$(1): failed for another reason"; tail -n 5 $$log; exit 1; }; \
	echo "stage_$(1): $$last"
endef

.PHONY: check-bound-bad
check-bound-bad:
	$(call bound_expect_fail,1)
	$(call bound_expect_fail,2)
