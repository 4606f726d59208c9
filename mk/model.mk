# ==================================================================
# model.mk
# Reference model cases and tests
# ==================================================================

.PHONY: cases test-model

## cases             regenerate tests/cases from the reference model
cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

## test-model        run the reference model tests (pytest)
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
