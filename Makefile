PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4
export NUM_CORES

# Threads of every flow stage, and cores of each level's sign-off run. All are pinned, so that a rerun
# repeats the same stages with the same results. The lane's runs go beside the top's build (8 threads), the
# two top runs side by side beside the checks on the final databases; a top run is mostly its 149 DRC
# windows, one core each.
FLOW_THREADS ?= 8
SIGNOFF_THREADS ?= 4
SIGNOFF_THREADS_smc_lane ?= 6
SIGNOFF_THREADS_smc_lane_tx_reset ?= 6
SIGNOFF_THREADS_smc_top ?= 7
SIGNOFF_THREADS_smc_top_tx_reset ?= 7

.PHONY: ci model-test function flow-ci early model clean signoff

# CI
ci: model-test function eco-tx-reset-function flow-ci early check-floorplan-lane xcheck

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

include flow/common/stamp.mk
-include flow/*.mk
-include scripts/*.mk
include flow/power/power.mk

# SIGN-OFF
# Both levels of release 1.0 from their sources to GDS, the TX reset ECO on the released lane (flow/
# tx_reset_eco.mk) with the top's layout taken as released, the lane's views, all four sign-off runs (the
# release's two and the ECO's two), then the project's own checks on both hierarchies. Every step runs,
# whatever the steps before it gave: its output goes to build/signoff/steps/NAME.log and its exit status to
# NAME.status, and a line with that status is printed when it ends. The summary gives one line for each
# level and each check, in build/signoff/summary.txt as well, and fails if any of them failed. The IR drop
# of each level is judged by sign-off's ir check alone; the summary reads it from the level's report.
# The ECO's patched sources are made first, since several steps read them. Steps that read nothing of each
# other's run side by side, in three phases:
#  1. the lane's build and then the ECO's (FLOW_THREADS), beside the top's synthesis and the checks that
#     read only sources;
#  2. the two lane sign-off runs side by side and the lane's floorplan check, beside the top's build
#     (FLOW_THREADS), the ECO's top stage, the checks that read the final databases and then the two top
#     sign-off runs together; these wait for both lane runs to end, since a top's levels check reads its
#     lane's report, and a sign-off run empties its folder when it starts;
#  3. the checks that read the sign-off runs' outputs: flat timing of both hierarchies one after the other,
#     beside the rest.
SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_LEVELS := smc_lane smc_top smc_lane_tx_reset smc_top_tx_reset
SIGNOFF_RTL_CHECKS := xcheck long-run eco-tx-reset-xcheck eco-tx-reset-long-run eco-tx-reset-bench
SIGNOFF_DB_CHECKS := scan-flush vt-share port-buffers check-floorplan-top top-check eco-tx-reset-scan-flush \
  eco-tx-reset-vt-share eco-tx-reset-port-buffers
SIGNOFF_FLAT_CHECKS := flat-timing eco-tx-reset-flat-timing
SIGNOFF_LATE_CHECKS := ir-maps handoff-check eco-tx-reset-handoff-check
SIGNOFF_CHECKS := eco-tx-reset-src $(SIGNOFF_RTL_CHECKS) check-floorplan-lane $(SIGNOFF_DB_CHECKS) $(SIGNOFF_FLAT_CHECKS) \
  $(SIGNOFF_LATE_CHECKS)

# $(call signoff_step,name,command)
signoff_step = { { $(2); echo $$? > $(SIGNOFF_STEPS)/$(1).status; } > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
  echo "$$(date +%H:%M) $(1): exit $$(cat $(SIGNOFF_STEPS)/$(1).status 2>/dev/null)"; }
signoff_run = $(call signoff_step,$(1).signoff,$(SIGNOFF) run signoff/$(1).toml --record -j $(SIGNOFF_THREADS_$(1)))
signoff_checks = { $(foreach check,$(1),$(call signoff_step,$(check),$(MAKE) $(check));) true; }

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_step,eco-tx-reset-src,$(MAKE) eco-tx-reset-src)
	{ $(call signoff_step,smc_lane.build,$(MAKE) lane-final lane-views); \
	  $(call signoff_step,smc_lane_tx_reset.build,$(MAKE) eco-tx-reset-lane eco-tx-reset-lane-views); } & \
	{ $(call signoff_step,smc_top.synth,$(MAKE) top-synth); $(call signoff_checks,$(SIGNOFF_RTL_CHECKS)); } & \
	wait
	$(call signoff_run,smc_lane) & $(call signoff_run,smc_lane_tx_reset) & \
	$(call signoff_checks,check-floorplan-lane) & \
	{ $(call signoff_step,smc_top.build,$(MAKE) top-synth top-final); \
	  $(call signoff_step,smc_top_tx_reset.build,$(MAKE) eco-tx-reset-top); \
	  $(call signoff_checks,$(SIGNOFF_DB_CHECKS)) & \
	  until [ -f $(SIGNOFF_STEPS)/smc_lane.signoff.status ] && \
	        [ -f $(SIGNOFF_STEPS)/smc_lane_tx_reset.signoff.status ]; do sleep 20; done; \
	  $(call signoff_run,smc_top) & $(call signoff_run,smc_top_tx_reset) & wait; } & \
	wait
	$(call signoff_checks,$(SIGNOFF_FLAT_CHECKS)) & \
	$(call signoff_checks,$(SIGNOFF_LATE_CHECKS)) & \
	wait
	$(PYTHON) scripts/signoff_summary $(SIGNOFF_STEPS) $(addprefix --level ,$(SIGNOFF_LEVELS)) \
	  $(addprefix --check ,$(SIGNOFF_CHECKS)) --out build/signoff/summary.txt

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
