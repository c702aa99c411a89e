# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads what the flow has built and fails when
# its input is missing, so run the flow first.
PYTHON ?= python3
CHECKS_DIR := build/checks
CHECK_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
CHECK_LANE_DB ?= build/smc_lane/3_place.odb
CHECK_TOP_DB ?= build/smc_top/3_3_place.odb

# The SLVT share is taken from the final databases once they exist
VT_LANE_DB ?= $(firstword $(wildcard build/smc_lane/6_final.odb) build/smc_lane/3_place.odb)
VT_TOP_DB ?= $(firstword $(wildcard build/smc_top/6_final.odb) build/smc_top/3_3_place.odb)

.PHONY: checks check-floorplan-lane check-floorplan-top vt-share xcheck checks-bad-inputs

checks: check-floorplan-lane check-floorplan-top vt-share xcheck

# FLOORPLAN AND SCAN
check-floorplan-lane:
	CHECK_DB=$(CHECK_LANE_DB) CHECK_STAGE=place $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_DB=$(CHECK_TOP_DB) CHECK_STAGE=place $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# THRESHOLD VOLTAGE
vt-share:
	$(PYTHON) scripts/vt_share.py --lane $(VT_LANE_DB) --top $(VT_TOP_DB)

# RESET
xcheck:
	$(PYTHON) scripts/xcheck --build $(CHECKS_DIR)/xcheck

# BAD INPUTS
# Each floorplan case edits a copy of a placed database with a script from tests/cases. The row that the
# edit breaks must pass on the database as built and fail on the copy, and the check must exit non-zero.
# $(call expect_floorplan_failure,case,database,row), with $(check_comma) for a comma in the row
check_comma := ,

define expect_floorplan_failure
	mkdir -p $(CHECKS_DIR)/bad
	CHECK_IN=$(2) CHECK_OUT=$(CHECKS_DIR)/bad/$(1).odb $(CHECK_OPENROAD) tests/cases/floorplan_$(1).tcl \
	  > $(CHECKS_DIR)/bad/$(1).edit.log 2>&1
	CHECK_DB=$(2) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/bad/$(1).before.log 2>&1 || true
	grep -q '^$(3) .* pass$$' $(CHECKS_DIR)/bad/$(1).before.log
	! CHECK_DB=$(CHECKS_DIR)/bad/$(1).odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/bad/$(1).log 2>&1
	grep '^$(3) .* FAIL$$' $(CHECKS_DIR)/bad/$(1).log
endef

checks-bad-inputs:
	$(call expect_floorplan_failure,pin_moved,$(CHECK_LANE_DB),pins south east-half)
	$(call expect_floorplan_failure,cells_removed,$(CHECK_LANE_DB),partition utilization)
	$(call expect_floorplan_failure,routing_layer,$(CHECK_LANE_DB),flow routing layers (signal$(check_comma) clock))
	$(call expect_floorplan_failure,chain_ends_on_first_stage,$(CHECK_LANE_DB),chains ending on a first stage)
	$(call expect_floorplan_failure,channel_widened,$(CHECK_TOP_DB),channels between partitions (7))
	$(call expect_floorplan_failure,sram_turned,$(CHECK_TOP_DB),orientation u_replay.u_buffer_low)
	! CHECK_DB=$(CHECKS_DIR)/bad/missing.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	$(PYTHON) -m pytest -q tests/test_vt_share.py tests/test_xcheck.py
