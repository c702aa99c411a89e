PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4
export NUM_CORES

.PHONY: ci model-test function early model signoff views clean

# CI
ci: model-test function early

model-test:
	$(PYTHON) -m pytest -q tests

function:
	$(SIGNOFF) run signoff/smc_lane.toml --only lock,design,bench,mutants --out build/signoff/ci_smc_lane
	$(SIGNOFF) run signoff/smc_top.toml --only lock,design,bench,mutants --out build/signoff/ci_smc_top

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*

-include flow/*.mk
-include scripts/*.mk
