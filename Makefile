PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4
export NUM_CORES

.PHONY: ci model-test function flow-ci early model clean

# CI
ci: model-test function flow-ci early check-floorplan-lane xcheck

flow-ci: lane-place top-synth

early: lane-place top-synth
	$(SIGNOFF) run signoff/smc_lane.toml --early build/smc_lane/3_place.odb --out build/signoff/early_smc_lane
	$(SIGNOFF) run signoff/smc_top.toml --early build/synth-top/1_synth.v --out build/signoff/early_smc_top

model-test:
	$(PYTHON) -m pytest -q tests

function:
	$(SIGNOFF) run signoff/smc_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_smc_lane
	$(SIGNOFF) run signoff/smc_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_smc_top

# PROTOCOL MODELS
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*

-include flow/*.mk
-include scripts/*.mk

# LONG RUN
# 40,000 core cycles at opposing 100 ppm offsets, the rated skew and a CRC error every 1,000 frames; the
# reference model then checks the transaction log that the bench prints.
LONG_BUILD := build/long
TOP_RTL = $(shell $(PYTHON) -c "import json,glob;d=json.load(open('designs/smc_top.json'));print(' '.join(f for p in d['files'] for f in sorted(glob.glob(p))))")
TOP_BENCH = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/smc_top.json'))['bench']['files']))")
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: long-run

long-run:
	mkdir -p $(LONG_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(NUM_CORES) -O2 \
	  --top-module smc_top_tb -Mdir $(LONG_BUILD)/obj -o sim $(TOP_RTL) macros/fakeram7_64x256.v \
	  macros/fakeregfile_128x64.v tb/xcheck/ICGx1_ASAP7_75t_L.v $(KIT_SEQ_MODEL) $(TOP_BENCH) > $(LONG_BUILD)/build.log 2>&1
	$(LONG_BUILD)/obj/sim +test=long +skew=20 +period_ns=1.25 > $(LONG_BUILD)/long.log
	PYTHONPATH=model $(PYTHON) -m smc_model --fill 0 $(LONG_BUILD)/long.log
