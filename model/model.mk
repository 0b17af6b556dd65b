# ---------------------------------------------------------------
# model.mk: reference model, test cases and step-size unit check
# ---------------------------------------------------------------

PYTHON      ?= python3
LANES       ?= 4
CASES       := workload quarter masks corners errors repeat early responses pairing resync
MODEL_BUILD := $(BUILD)/model

# One BLAS thread, so that every run gives the same reference figures
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model

.PHONY: model cases step_size_vectors step_size_unit

model:
	$(MODEL_ENV) $(PYTHON) model/compare.py --lanes $(LANES) $(addprefix tests/cases/,$(CASES))

cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --lanes $(LANES) --out tests/cases

# ---------------------------------------------------------------
# Step-size unit against model vectors
# ---------------------------------------------------------------

STEP_SIZE_BUILD := $(MODEL_BUILD)/step_size_unit

step_size_vectors:
	mkdir -p $(STEP_SIZE_BUILD)
	$(MODEL_ENV) $(PYTHON) model/step_vectors.py --out $(STEP_SIZE_BUILD)/vectors.hex \
	    $(addprefix tests/cases/,$(CASES))

step_size_unit: step_size_vectors
	verilator --binary --timing -Wno-fatal --top-module step_size_tb \
	    -Mdir $(STEP_SIZE_BUILD)/obj rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v rtl/step_size.sv tb/unit/step_size_tb.sv
	cd $(STEP_SIZE_BUILD) && obj/Vstep_size_tb +vectors=vectors.hex
