# Reference model: column cycles, test cases and self-checks

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model model-throughput model-cases model-check

model: model-throughput model-cases model-check

model-throughput:
	mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/rse_throughput.py --output $(MODEL_BUILD)/throughput.txt
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/rse_throughput.py --flags 3 --inflight 48 \
		--output $(MODEL_BUILD)/throughput_descending_signed.txt

model-cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py --output tests/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py --eco --output tests/cases_eco

model-check:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -p 'test_*.py'
