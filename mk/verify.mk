# ============================================================================
# verify.mk : model, bench and mutant checks
# ============================================================================

# ---------------------------------------------------------------- model

.PHONY: model-check
model-check:
	python3 -m unittest model/test_model.py
	python3 model/gen_cases.py --check

# ---------------------------------------------------------------- sign-off of sources

VERIFY_JOBS ?= 6

# The bench, its coverage and mutants, and the lock, as CI runs them (coverage
# joined at RTL freeze)
.PHONY: verify
verify: model-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_verify -j $(VERIFY_JOBS)
