# ============================================================================
# verify.mk : model, bench and mutant checks
# ============================================================================

# ---------------------------------------------------------------- model

.PHONY: model-check
model-check:
	python3 -m unittest model/test_model.py
	python3 model/gen_cases.py --check

# ---------------------------------------------------------------- sign-off of sources

# The bench, its mutants and the lock, as CI runs them
.PHONY: verify
verify: model-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff_verify -j 6
