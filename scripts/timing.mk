# FLAT TIMING AND SCAN SHIFT
# Clock insertion and skew across the levels, Gray pointers and flat slack in OpenSTA, and a scan shift
# simulation through every chain. Both read what the flow and sign-off have built, so run those first.
FLAT_DIR := build/flat
FLAT_STA := sta -no_init -no_splash -threads 2 -exit
FLAT_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
FLAT_CORNERS := slow typical fast
FLAT_MODES := func shift
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MACRO_LIBS := $(FLAT_NLDM)/fakeram7_64x256.lib $(FLAT_NLDM)/fakeregfile_128x64.lib

# Sign-off writes each level's final netlist and parasitics. Until the top has them, the latest databases
# give the netlists, with parasitics estimated from placement.
FLAT_SIGNOFF_LANE ?= build/signoff/smc_lane
FLAT_SIGNOFF_TOP ?= build/signoff/smc_top
FLAT_SOURCE ?= $(if $(wildcard $(FLAT_SIGNOFF_TOP)/layout/final.v),signoff,estimated)
FLAT_LANE_DB ?= $(firstword $(wildcard build/smc_lane/6_final.odb build/smc_lane/5_route.odb \
  build/smc_lane/4_cts.odb) build/smc_lane/3_place.odb)
FLAT_TOP_DB ?= $(firstword $(wildcard build/smc_top/6_final.odb build/smc_top/5_route.odb \
  build/smc_top/4_cts.odb) build/smc_top/3_3_place.odb)
FLAT_LANE_VIEW ?= build/smc_lane/views/smc_lane_slow.lib

ifeq ($(FLAT_SOURCE),signoff)
FLAT_LANE_NETLIST ?= $(FLAT_SIGNOFF_LANE)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_SIGNOFF_LANE)/parasitics/{tag}.spef
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF_TOP)/parasitics/{tag}.spef
FLAT_NOTE ?= final netlists and extracted parasitics from sign-off
FLAT_READS = $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach tag,SS TT FF,$(subst {tag},$(tag),$(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF)))
FLAT_BUILT :=
else
FLAT_LANE_NETLIST ?= $(FLAT_DIR)/estimated/smc_lane.v
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimated/smc_top.v
FLAT_LANE_SPEF ?= $(FLAT_DIR)/estimated/smc_lane.spef
FLAT_TOP_SPEF ?= $(FLAT_DIR)/estimated/smc_top.spef
FLAT_NOTE ?= netlists of $(FLAT_LANE_DB) and $(FLAT_TOP_DB), parasitics estimated from placement
FLAT_READS :=
FLAT_BUILT := $(FLAT_DIR)/estimated/smc_lane.v $(FLAT_DIR)/estimated/smc_top.v
endif

FLAT_INPUTS = FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_LANE_SPEF='$(FLAT_LANE_SPEF)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_WORK=$(FLAT_DIR) FLAT_NOTE='$(FLAT_NOTE)'

# $(call flat_estimate,database,views,output without extension)
define flat_estimate
	mkdir -p $(dir $(3))
	FLAT_DB=$(1) FLAT_VIEWS="$(2)" FLAT_NETLIST=$(3).v FLAT_SPEF=$(3).spef \
	  $(FLAT_OPENROAD) scripts/flat_estimate.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

.PHONY: flat-timing flat-estimated-inputs flat-timing-bad-inputs scan-flush scan-flush-bad-inputs

# Each result is kept under build/ and made again only when its stamp (flow/common/stamp.mk) changes: the
# content of the netlists, parasitics and databases it reads, its scripts or its command line. What sign-off
# and the flow have built is read as it is, not built, and a missing file stops the check.
$(FLAT_DIR)/%.stamp: private STAMP_SETTINGS = $(FLAT_STA) $(FLAT_OPENROAD) $(FLAT_INPUTS) $(FLAT_CORNERS) $(FLAT_MODES)

flat-estimated-inputs: $(FLAT_BUILT)

$(FLAT_DIR)/estimated/smc_lane.v: $(FLAT_DIR)/estimated/smc_lane.v.stamp
	$(call flat_estimate,$(FLAT_LANE_DB),,$(FLAT_DIR)/estimated/smc_lane)
$(FLAT_DIR)/estimated/smc_lane.v.stamp: scripts/flat_estimate.tcl
$(FLAT_DIR)/estimated/smc_lane.v.stamp: private STAMP_READS = $(FLAT_LANE_DB)

$(FLAT_DIR)/estimated/smc_top.v: $(FLAT_DIR)/estimated/smc_top.v.stamp
	$(call flat_estimate,$(FLAT_TOP_DB),$(FLAT_MACRO_LIBS) $(FLAT_LANE_VIEW),$(FLAT_DIR)/estimated/smc_top)
$(FLAT_DIR)/estimated/smc_top.v.stamp: scripts/flat_estimate.tcl
$(FLAT_DIR)/estimated/smc_top.v.stamp: private STAMP_READS = $(FLAT_TOP_DB) $(FLAT_LANE_VIEW)

# FLAT TIMING
# One session for each corner and mode, all six side by side at two threads each, each with its own work
# folder for its Liberty copies. Every table is printed, slow first, before the target fails.
flat-timing: $(FLAT_DIR)/flat_timing.txt
	@cat $<

$(FLAT_DIR)/flat_timing.txt: $(FLAT_DIR)/flat_timing.txt.stamp | $(FLAT_BUILT)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.status
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    { $(FLAT_INPUTS) FLAT_WORK=$(FLAT_DIR)/work.$$corner.$$mode FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.$$mode.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/$$corner.$$mode.status; } & \
	  done; \
	done; wait
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    [ "$$(cat $(FLAT_DIR)/$$corner.$$mode.status 2>/dev/null)" = 0 ] || status=1; \
	    grep -v '^Warning' $(FLAT_DIR)/$$corner.$$mode.log; \
	  done; \
	done > $@; \
	[ $$status = 0 ] || { cat $@; exit 1; }
$(FLAT_DIR)/flat_timing.txt.stamp: scripts/flat_timing.tcl $(foreach mode,$(FLAT_MODES),constraints/smc_top.$(mode).sdc) \
                                   $(addsuffix .stamp,$(FLAT_BUILT))
$(FLAT_DIR)/flat_timing.txt.stamp: private STAMP_READS = $(FLAT_READS)

# A missing lane SPEF must stop the run. A Gray spread limit tightened below the measured spread must turn
# that row from pass to FAIL and fail the run. An SDC that marks the tree as not built leaves the port
# budgets on the ideal clock edge, which must stop the run too.
flat-timing-bad-inputs: flat-estimated-inputs
	mkdir -p $(FLAT_DIR)/bad
	! $(FLAT_INPUTS) FLAT_LANE_SPEF=$(FLAT_DIR)/bad/missing.spef FLAT_CORNER=slow FLAT_MODE=func \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/missing_spef.log 2>&1
	grep '^FAIL missing input $(FLAT_DIR)/bad/missing.spef$$' $(FLAT_DIR)/bad/missing_spef.log
	$(FLAT_INPUTS) FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/spread_before.log 2>&1 || true
	grep '^gray pointer spread .* worst of .* pass$$' $(FLAT_DIR)/bad/spread_before.log
	! $(FLAT_INPUTS) FLAT_GRAY_SPREAD_PS=1 FLAT_CORNER=slow FLAT_MODE=func \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/spread_tightened.log 2>&1
	grep '^gray pointer spread .* worst of .* FAIL$$' $(FLAT_DIR)/bad/spread_tightened.log
	{ echo 'set ::clock_tree_built 0'; cat constraints/smc_top.func.sdc; } > $(FLAT_DIR)/bad/ideal_budgets.sdc
	! $(FLAT_INPUTS) FLAT_SDC=$(FLAT_DIR)/bad/ideal_budgets.sdc FLAT_CORNER=fast FLAT_MODE=func \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/ideal_budgets.log 2>&1
	grep '^FAIL the port budgets of .* found no clock tree to refer to$$' $(FLAT_DIR)/bad/ideal_budgets.log

# SCAN SHIFT
# The lane's chains are read from its latest database, and the top's with the lane inside once the top
# is placed.
SCAN_DIR := build/scanflush
SCAN_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
SCAN_LANE_DB ?= $(firstword $(wildcard build/smc_lane/6_final.odb build/smc_lane/5_route.odb \
  build/smc_lane/4_cts.odb) build/smc_lane/3_place.odb)
SCAN_TOP_DB ?= $(firstword $(wildcard build/smc_top/6_final.odb build/smc_top/5_route.odb \
  build/smc_top/4_cts.odb build/smc_top/3_3_place.odb))
SCAN_MODELS := --model macros/fakeram7_64x256.v --model macros/fakeregfile_128x64.v

# $(call scan_netlist,database,netlist)
define scan_netlist
	mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(SCAN_OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 || \
	  { tail -5 $(2).log; exit 1; }
endef

$(SCAN_DIR)/%.stamp: private STAMP_SETTINGS = $(SCAN_OPENROAD) $(PYTHON) $(SCAN_MODELS)

scan-flush: $(SCAN_DIR)/scan_flush.txt
	@cat $<

$(SCAN_DIR)/scan_flush.txt: $(SCAN_DIR)/scan_flush.txt.stamp
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/smc_lane.v)
	( status=0; \
	$(PYTHON) scripts/scan_flush --netlist $(SCAN_DIR)/smc_lane.v --top smc_lane --build $(SCAN_DIR)/lane || status=1; \
	if [ -n "$(SCAN_TOP_DB)" ]; then \
	  NETLIST_DB=$(SCAN_TOP_DB) NETLIST_OUT=$(SCAN_DIR)/smc_top.v $(SCAN_OPENROAD) scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/smc_top.v.log 2>&1 && \
	  $(PYTHON) scripts/scan_flush --netlist $(SCAN_DIR)/smc_lane.v --netlist $(SCAN_DIR)/smc_top.v $(SCAN_MODELS) \
	    --top smc_top --build $(SCAN_DIR)/top || status=1; \
	else \
	  echo "scan_flush: no placed top database, the top's chains are not simulated"; status=1; \
	fi; \
	exit $$status ) > $@ 2>&1 || { cat $@; exit 1; }
$(SCAN_DIR)/scan_flush.txt.stamp: scripts/scan_flush scripts/write_netlist.tcl macros/fakeram7_64x256.v macros/fakeregfile_128x64.v
$(SCAN_DIR)/scan_flush.txt.stamp: private STAMP_READS = $(SCAN_LANE_DB) $(SCAN_TOP_DB)

# A copy of the lane's netlist with one RX-chain flop's scan input tied low must fail on chain 1, and a
# missing netlist must fail too.
SCAN_CUT_FLOP := u_elastic_buffer.write_gray[1]$$_SDFFE_PP0P_

scan-flush-bad-inputs:
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/smc_lane.v)
	mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) tests/cases/scan_chain_cut.py $(SCAN_DIR)/smc_lane.v '$(SCAN_CUT_FLOP)' $(SCAN_DIR)/bad/smc_lane_cut.v
	! $(PYTHON) scripts/scan_flush --netlist $(SCAN_DIR)/bad/smc_lane_cut.v --top smc_lane --build $(SCAN_DIR)/bad/cut \
	  > $(SCAN_DIR)/bad/cut.log 2>&1
	cat $(SCAN_DIR)/bad/cut.log
	grep '^1 .* FAIL$$' $(SCAN_DIR)/bad/cut.log
	grep '^0 .* pass$$' $(SCAN_DIR)/bad/cut.log
	! $(PYTHON) scripts/scan_flush --netlist $(SCAN_DIR)/bad/missing.v --top smc_lane --build $(SCAN_DIR)/bad/missing
