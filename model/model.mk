# Reference model: its own tests and the channel test vectors

MODEL_DIR := $(ROOT)/model
MODEL_BUILD := $(abspath $(BUILD))/model
CASES_DIR := $(ROOT)/tests/cases

# NumPy is only used by the calibration measurement, so two threads are plenty
MODEL_THREADS := 2
MODEL_PYTHON := cd $(MODEL_DIR) && \
	PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache \
	OMP_NUM_THREADS=$(MODEL_THREADS) OPENBLAS_NUM_THREADS=$(MODEL_THREADS) \
	MKL_NUM_THREADS=$(MODEL_THREADS) python3

.PHONY: model-test cases model-calibration

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m unittest -v test_model
	$(MODEL_PYTHON) make_cases.py --image-taps $(IMAGE_TAPS) --out $(CASES_DIR) --check $(MODEL_BUILD)

cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) make_cases.py --image-taps $(IMAGE_TAPS) --out $(CASES_DIR)

model-calibration:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) calibration.py --image-taps $(IMAGE_TAPS) --runs 3
