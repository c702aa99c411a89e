PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 4
export NUM_CORES

# Threads of every flow stage, and cores of each level's sign-off run. All are pinned, so that a rerun
# repeats the same stages with the same results. The lane's run goes beside the top's build (8 threads), the
# top's run beside the checks on the final databases; a top run is mostly its 149 DRC windows, one core
# each.
FLOW_THREADS ?= 8
SIGNOFF_THREADS ?= 4
SIGNOFF_THREADS_smc_lane_lp ?= 6
SIGNOFF_THREADS_smc_top_adopt ?= 7

.PHONY: ci model-test function flow-ci early model clean signoff

# CI
ci: model-test function eco-tx-reset-function power-function restart-function restart-bench adopt-function adopt-bench flow-ci early check-floorplan-lane xcheck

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
include flow/restart/restart.mk
include flow/number/number.mk
include flow/adopt/adopt.mk

# SIGN-OFF
# Release 1.5 (flow/adopt/adopt.mk) from its sources to GDS: release 1.0's lane, release 1.1's TX reset ECO
# on it and release 1.2's threshold-voltage ECO and views (flow/power/power.mk), the top built again from
# release 1.5's sources with release 1.2's clock and hold ECO on its routed layout, both sign-off runs and
# the project's own checks on the release 1.5 hierarchy.
# Releases 1.0 to 1.4 are signed off by make signoff on their own tagged commits (README).
# Every step runs, whatever the steps before it gave: its output goes to build/signoff/steps/NAME.log and
# its exit status to NAME.status, and a line with that status is printed when it ends. The summary gives one
# line for each level and each check, in build/signoff/summary.txt as well, and fails if any of them failed.
# The IR drop of each level is judged by sign-off's ir check alone; the summary reads it from the level's
# report. Steps that read nothing of each other's run side by side, in three phases:
#  1. the lanes' builds (FLOW_THREADS), beside the top's synthesis and the checks that read only sources;
#  2. the lane's sign-off run, beside the top's build (FLOW_THREADS), the checks that read the final
#     databases and then the top's sign-off run, which waits for the lane's run, since its levels check
#     reads the lane's report and its power takes the lane's figure from it;
#  3. the checks that read the sign-off runs' outputs: flat timing of the hierarchy, beside the rest.
SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_LEVELS := smc_lane_lp smc_top_adopt
SIGNOFF_RTL_CHECKS := adopt-xcheck adopt-long-run
SIGNOFF_DB_CHECKS := adopt-scan-flush adopt-vt-share adopt-port-buffers adopt-check-floorplan-top adopt-top-check
SIGNOFF_FLAT_CHECKS := adopt-flat-timing
SIGNOFF_LATE_CHECKS := adopt-ir-maps adopt-handoff-check
SIGNOFF_CHECKS := adopt-src $(SIGNOFF_RTL_CHECKS) $(SIGNOFF_DB_CHECKS) $(SIGNOFF_FLAT_CHECKS) $(SIGNOFF_LATE_CHECKS)

# $(call signoff_step,name,command)
signoff_step = { { $(2); echo $$? > $(SIGNOFF_STEPS)/$(1).status; } > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
  echo "$$(date +%H:%M) $(1): exit $$(cat $(SIGNOFF_STEPS)/$(1).status 2>/dev/null)"; }
signoff_run = $(call signoff_step,$(1).signoff,$(SIGNOFF) run signoff/$(1).toml --record -j $(SIGNOFF_THREADS_$(1)))
signoff_checks = { $(foreach check,$(1),$(call signoff_step,$(check),$(MAKE) $(check));) true; }

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_step,adopt-src,$(MAKE) eco-tx-reset-src power-src restart-src number-src adopt-src)
	$(call signoff_step,smc_lane_lp.build,$(MAKE) lane-final eco-tx-reset-lane power-lane power-lane-views) & \
	{ $(call signoff_step,smc_top_adopt.synth,$(MAKE) adopt-top-synth); $(call signoff_checks,$(SIGNOFF_RTL_CHECKS)); } & \
	wait
	$(call signoff_run,smc_lane_lp) & \
	{ $(call signoff_step,smc_top_adopt.build,$(MAKE) adopt-top); \
	  $(call signoff_checks,$(SIGNOFF_DB_CHECKS)) & \
	  until [ -f $(SIGNOFF_STEPS)/smc_lane_lp.signoff.status ]; do sleep 20; done; \
	  $(call signoff_run,smc_top_adopt) & wait; } & \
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
