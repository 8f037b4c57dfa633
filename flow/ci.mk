.PHONY: ci ci-function ci-model ci-place ci-early model

# CHECKS ON EVERY LANDING
ci: ci-function ci-model ci-place ci-early

ci-function:
	signoff run signoff/hle.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/ci/function

ci-model:
	$(PYTHON) model/test_hle_ref.py

ci-place: place
	CHECK_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit flow/ci_checks.tcl

ci-early: place
	signoff run signoff/hle.toml --early $(FLOW_BUILD)/place.odb --out build/ci/early

# PROTOCOL MODELS, OUTSIDE CI
model:
	MODEL_OUT=$(CURDIR)/build/model/final model/run_models.sh
