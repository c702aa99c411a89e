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

checks: check-floorplan-lane check-floorplan-top vt-share port-buffers xcheck

# A check that reads a database keeps its output in build/checks and runs again only when its stamp
# (flow/common/stamp.mk) changes: the database's content, the check's script or its command line. The
# database is read as it is, not built, and a missing one stops the check.
$(CHECKS_DIR)/%.stamp: private STAMP_SETTINGS = $(CHECK_OPENROAD) $(PYTHON)

# FLOORPLAN AND SCAN
check-floorplan-lane: $(CHECKS_DIR)/floorplan_lane.txt
	@cat $<

$(CHECKS_DIR)/floorplan_lane.txt: $(CHECKS_DIR)/floorplan_lane.txt.stamp
	$(call keep_output,CHECK_DB=$(CHECK_LANE_DB) CHECK_STAGE=place $(CHECK_OPENROAD) scripts/check_floorplan.tcl)
$(CHECKS_DIR)/floorplan_lane.txt.stamp: scripts/check_floorplan.tcl
$(CHECKS_DIR)/floorplan_lane.txt.stamp: private STAMP_READS = $(CHECK_LANE_DB)

check-floorplan-top: $(CHECKS_DIR)/floorplan_top.txt
	@cat $<

$(CHECKS_DIR)/floorplan_top.txt: $(CHECKS_DIR)/floorplan_top.txt.stamp
	$(call keep_output,CHECK_DB=$(CHECK_TOP_DB) CHECK_STAGE=place $(CHECK_OPENROAD) scripts/check_floorplan.tcl)
$(CHECKS_DIR)/floorplan_top.txt.stamp: scripts/check_floorplan.tcl
$(CHECKS_DIR)/floorplan_top.txt.stamp: private STAMP_READS = $(CHECK_TOP_DB)

# THRESHOLD VOLTAGE
vt-share: $(CHECKS_DIR)/vt_share.txt
	@cat $<

$(CHECKS_DIR)/vt_share.txt: $(CHECKS_DIR)/vt_share.txt.stamp
	$(call keep_output,$(PYTHON) scripts/vt_share.py --lane $(VT_LANE_DB) --top $(VT_TOP_DB))
$(CHECKS_DIR)/vt_share.txt.stamp: scripts/vt_share.py
$(CHECKS_DIR)/vt_share.txt.stamp: private STAMP_READS = $(VT_LANE_DB) $(VT_TOP_DB)

# PORT BUFFERS
# Every top port meets a buffer at the top, or runs only to lane pins that the lane buffers or registers
# itself. Sign-off reads each lane as its abstract and Liberty view, so it cannot see the lane's side.
PORT_TOP_DB ?= $(firstword $(wildcard build/smc_top/6_final.odb) build/smc_top/3_3_place.odb)
PORT_LANE_DB ?= $(firstword $(wildcard build/smc_lane/6_final.odb) build/smc_lane/3_place.odb)
.PHONY: port-buffers port-buffers-bad-input

port-buffers: $(CHECKS_DIR)/port_buffers.txt
	@cat $<

$(CHECKS_DIR)/port_buffers.txt: $(CHECKS_DIR)/port_buffers.txt.stamp
	$(call keep_output,PORT_TOP_DB=$(PORT_TOP_DB) PORT_LANE_DB=$(PORT_LANE_DB) $(CHECK_OPENROAD) scripts/port_buffers.tcl)
$(CHECKS_DIR)/port_buffers.txt.stamp: scripts/port_buffers.tcl
$(CHECKS_DIR)/port_buffers.txt.stamp: private STAMP_READS = $(PORT_TOP_DB) $(PORT_LANE_DB)

# The top's database from before its port-buffer stage must fail, and a missing lane database too
port-buffers-bad-input:
	mkdir -p $(CHECKS_DIR)/bad
	! PORT_TOP_DB=build/smc_top/3_2_scan.odb PORT_LANE_DB=$(PORT_LANE_DB) $(CHECK_OPENROAD) scripts/port_buffers.tcl \
	  > $(CHECKS_DIR)/bad/port_buffers_unbuffered.log 2>&1
	grep '^port buffers: FAIL ' $(CHECKS_DIR)/bad/port_buffers_unbuffered.log
	! PORT_TOP_DB=$(PORT_TOP_DB) PORT_LANE_DB=$(CHECKS_DIR)/bad/missing.odb $(CHECK_OPENROAD) scripts/port_buffers.tcl \
	  > $(CHECKS_DIR)/bad/port_buffers_missing.log 2>&1
	grep '^FAIL missing input ' $(CHECKS_DIR)/bad/port_buffers_missing.log

# IR DROP MAPS
# Pictures of the static drop that each level's sign-off run computed, from its voltage reports: the worst
# drop in each bin (1 um at the top, 0.5 um in the lane), white at 0 and black at 3% of the 0.7 V supply.
# The die size comes from the SIZE line of the level's final abstract; with no abstract the map fails.
IR_MAP_DIR := build/irmap
# $(call ir_map,level,net,bin in um,more options,final abstract if not build/LEVEL/6_final.lef)
ir_map = $(PYTHON) scripts/ir_map build/signoff/$(1)/ir/$(2).voltage.csv $(IR_MAP_DIR)/$(1)_$(2).png \
  --die $$(awk '/^ *SIZE / {print $$2, $$4; exit}' $(if $(5),$(5),build/$(1)/6_final.lef)) --bin $(3) $(4)
.PHONY: ir-maps
ir-maps:
	mkdir -p $(IR_MAP_DIR)
	$(call ir_map,smc_top,VDD,1)
	$(call ir_map,smc_top,VSS,1,--ground)
	$(call ir_map,smc_lane,VDD,0.5)
	$(call ir_map,smc_lane,VSS,0.5,--ground)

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
