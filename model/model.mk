# Reference model targets, included from the top-level Makefile at the
# repository root.

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: cases model-test model-check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases --bins $(MODEL_BUILD)/bins

model-test:
	cd model && $(PYTHON) -m unittest -v test_model

model-check:
	$(PYTHON) model/check_ffmpeg.py --work $(MODEL_BUILD)/check
