
MODEL_PYTHON ?= python3
MODEL_BUILD := $(BUILD)/model
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 NUMEXPR_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: cases check-cases check-model

cases:
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases --compare tests/cases

check-model:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(MODEL_BUILD)/pytest model/test_model.py
	$(MODEL_ENV) $(MODEL_PYTHON) model/check_fractions.py
