# ============================================================================
# flow_tests.mk : tests of the flow's own stage scripts
# ============================================================================

# ---------------------------------------------------------------- settings

FLOW_TESTS_WORK ?= $(BUILD)/flow_tests
DIODE_DB        ?= $(STAGES)/5_route.odb

# $(1) case, $(2) run name, $(3) extra environment
DIODE_TEST = $(3) NSD_DB=$(DIODE_DB) NSD_CASE=$(1) NSD_OUT=$(FLOW_TESTS_WORK)/$(2) \
  openroad -no_init -no_splash -threads 4 -exit $(ROOT)/scripts/test_diode_legalize.tcl

# ---------------------------------------------------------------- antenna diodes

# The antenna rounds of route_antennas.tcl on a copy of the routed database
# in memory, with a diode that legalizes and one that cannot. Both cases run,
# and the target fails if either of them failed.
.PHONY: test-diode-legalize test-diode-legalize-bad
test-diode-legalize:
	mkdir -p $(FLOW_TESTS_WORK)
	status=0; \
	for case in good bad; do \
	  log=$(FLOW_TESTS_WORK)/diode_$$case.log; \
	  $(call DIODE_TEST,$$case,diode_$$case) 2>&1 | tee $$log || status=1; \
	  tail -n 1 $$log | grep -qx "CHECK diode_legalize_$$case PASS" || status=1; \
	done; \
	exit $$status

# The planted fault runs the bad case expecting the diode to be legalized,
# so the test must fail on the warning that the proc gives instead.
DIODE_BAD_REASON := FLW-0964 warned where the diode was to be legalized

test-diode-legalize-bad:
	mkdir -p $(FLOW_TESTS_WORK)
	log=$(FLOW_TESTS_WORK)/diode_bad_expect_legalized.log; \
	if $(call DIODE_TEST,bad,diode_bad_expect_legalized,NSD_EXPECT=legalized) > $$log 2>&1; then \
	  echo "test-diode-legalize-bad: the test passed a bad input"; exit 1; \
	fi; \
	tail -n 1 $$log | grep -q '^CHECK diode_legalize_bad FAIL: $(DIODE_BAD_REASON)' \
	  || { echo "test-diode-legalize-bad: failed for another reason"; tail -n 5 $$log; exit 1; }; \
	echo "test-diode-legalize-bad: $$(tail -n 1 $$log)"
