# Release 1.2, power recovery (specification, section Power recovery).
# Built on release 1.1: the lane is a threshold-voltage ECO on release 1.1's routed lane, and the top is
# built again from release 1.1's sources with the SRAM clocks gated by their enables (eco/power/rtl.patch).
# Uses the variables of flow/lane.mk, flow/lane_backend.mk, flow/top.mk and flow/tx_reset_eco.mk, so the
# root Makefile includes it after them.
POWER := build/eco/power
POWER_SRC := $(POWER)/src
POWER_PATCHES := eco/power/rtl.patch

# Setup that the threshold-voltage swaps leave at the slow corner, in ps, with the sign-off's derates
POWER_LANE_FLOOR := 40

.PHONY: power-src power-lane power-lane-views power-top-synth power-top

# PATCHED SOURCES
# Release 1.1's patched copy with this release's patch on top
power-src: $(POWER)/src.applied

$(POWER)/src.applied: $(POWER)/src.applied.stamp | $(ECO_TX)/src.applied
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(ECO_TX_SRC)/rtl $(ECO_TX_SRC)/tb $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do patch -s -d $(POWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(POWER_PATCHES) > $@
$(POWER)/src.applied.stamp: $(POWER_PATCHES) $(ECO_TX)/src.applied.stamp

# LANE: THRESHOLD VOLTAGE BY SLACK
# The swaps keep every cell's place and every wire, so the lane's abstract and parasitics are release 1.1's
POWER_LANE := $(POWER)/smc_lane
POWER_LANE_OPENROAD = LANE_BUILD=$(POWER_LANE) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

$(POWER_LANE)/%.stamp $(POWER_LANE)/views/%.stamp: private STAMP_SETTINGS = $(POWER_LANE_OPENROAD) $(POWER_LANE_FLOOR)

power-lane: $(POWER_LANE)/6_final.gds $(POWER_LANE)/6_final.png

$(POWER_LANE)/6_final.odb: $(POWER_LANE)/6_final.odb.stamp | $(ECO_FINAL)/6_final.odb
	mkdir -p $(POWER_LANE)/logs $(POWER_LANE)/reports
	POWER_IN=$(ECO_FINAL)/6_final.odb POWER_SETUP_FLOOR=$(POWER_LANE_FLOOR) \
	  $(POWER_LANE_OPENROAD) -log $(POWER_LANE)/logs/6_1_vt_recovery.log flow/smc_lane/power_recovery.tcl
$(POWER_LANE)/6_final.odb.stamp: $(ECO_FINAL)/6_final.odb.stamp flow/smc_lane/power_recovery.tcl flow/power/vt_recovery.tcl \
                                 $(LANE_SDC) $(LANE_BACKEND_COMMON)

$(POWER_LANE)/6_final.gds: $(POWER_LANE)/6_final.gds.stamp | $(POWER_LANE)/6_final.odb
	$(PYTHON_EXE) flow/common/stream.py smc_lane $(POWER_LANE)/6_final.def $@ > $(POWER_LANE)/logs/6_2_stream.log
$(POWER_LANE)/6_final.gds.stamp: $(POWER_LANE)/6_final.odb.stamp flow/common/stream.py

$(POWER_LANE)/6_final.png: $(POWER_LANE)/6_final.png.stamp | $(POWER_LANE)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_lane $| $@ 400
$(POWER_LANE)/6_final.png.stamp: $(POWER_LANE)/6_final.gds.stamp flow/common/layout_picture.py

# LANE VIEWS
# One corner a session, from the lane's own timing view script
POWER_LANE_VIEWS := $(POWER_LANE)/views
power-lane-views: $(POWER_LANE_VIEWS)/smc_lane.lef $(foreach corner,$(LANE_CORNERS),$(POWER_LANE_VIEWS)/smc_lane_$(corner).lib)

$(POWER_LANE_VIEWS)/smc_lane_%.lib: $(POWER_LANE_VIEWS)/smc_lane_%.lib.stamp | $(POWER_LANE)/6_final.odb
	mkdir -p $(POWER_LANE_VIEWS)
	VIEW_DB=$(POWER_LANE)/6_final.odb VIEW_SPEF=$(POWER_LANE)/6_final.spef VIEW_SDC=$(LANE_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(POWER_LANE_OPENROAD) -log $(POWER_LANE)/logs/7_views_$*.log flow/common/timing_view.tcl
$(foreach corner,$(LANE_CORNERS),$(POWER_LANE_VIEWS)/smc_lane_$(corner).lib.stamp): $(POWER_LANE)/6_final.odb.stamp \
  $(LANE_SDC) flow/common/timing_view.tcl $(FLOW_COMMON)

$(POWER_LANE_VIEWS)/smc_lane.lef: $(POWER_LANE)/6_final.odb
	mkdir -p $(POWER_LANE_VIEWS)
	cp $(POWER_LANE)/6_final.lef $@

# TOP
# The top's own synthesis and flow (flow/synth_top.mk, flow/top.mk) in this release's folders, on the
# patched sources and with this release's lane views, each run by a make of its own so that its folders
# and inputs are set before its rules are read.
# The lane's views are named one by one, each the file that the top's flow reads. (The lane back end names
# its own views' folder LANE_OWN_VIEWS, so that no folder given to the top can become the target of its
# view rules.)
POWER_LANE_INPUTS = LANE_LEF=$(POWER_LANE_VIEWS)/smc_lane.lef LANE_LIB_SLOW=$(POWER_LANE_VIEWS)/smc_lane_slow.lib \
  LANE_LIB_FAST=$(POWER_LANE_VIEWS)/smc_lane_fast.lib LANE_GDS=$(POWER_LANE)/6_final.gds
POWER_TOP_SETTINGS = TOP_SYNTH_BUILD=$(POWER)/synth-top TOP_SYNTH_RTL=$(POWER_SRC)/rtl TOP_DIR=$(POWER)/smc_top \
  TOP_NETLIST=$(POWER)/synth-top/1_synth.v $(POWER_LANE_INPUTS)

power-top-synth: power-src
	$(MAKE) top-synth $(POWER_TOP_SETTINGS)

power-top: power-top-synth power-lane power-lane-views
	$(MAKE) top-final $(POWER_TOP_SETTINGS)
	$(MAKE) power-top-eco

# TOP: CLOCK, SLEW AND HOLD ECO
# On the routed top: the clock cells that feed only late clk_core sinks (the SRAM clock gates among them)
# and the drivers near the slew limit become SLVT twins (flow/power/top_clock_eco.tcl), then the top's own
# hold ECO (flow/smc_top/eco.tcl) swaps data cells short of hold to RVT. No cell moves and no wire changes.
POWER_TOP := $(POWER)/smc_top
POWER_TOP_ECO := $(POWER)/smc_top_eco
POWER_TOP_ECO_ENV = TOP_SDC=constraints/smc_top.func.sdc LANE_LIB_SLOW=$(POWER_LANE_VIEWS)/smc_lane_slow.lib \
  LANE_LIB_FAST=$(POWER_LANE_VIEWS)/smc_lane_fast.lib TOP_MACRO_SLOW_LIBS="$(TOP_MACRO_SLOW_LIBS)" TOP_REPORTS=$(POWER_TOP_ECO)/reports
POWER_TOP_ECO_OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

$(POWER_TOP_ECO)/%.stamp: private STAMP_SETTINGS = $(POWER_TOP_ECO_OPENROAD) $(POWER_TOP_ECO_ENV)

.PHONY: power-top-eco
power-top-eco: $(POWER_TOP_ECO)/6_final.gds

$(POWER_TOP_ECO)/6_2_clock.odb: $(POWER_TOP_ECO)/6_2_clock.odb.stamp | $(POWER_TOP)/6_final.odb
	mkdir -p $(POWER_TOP_ECO)/logs $(POWER_TOP_ECO)/reports
	TOP_IN=$(POWER_TOP)/6_final.odb TOP_OUT=$@ $(POWER_TOP_ECO_ENV) \
	  $(POWER_TOP_ECO_OPENROAD) flow/power/top_clock_eco.tcl > $(POWER_TOP_ECO)/logs/6_2_clock.log 2>&1 || \
	  { tail -20 $(POWER_TOP_ECO)/logs/6_2_clock.log; exit 1; }
$(POWER_TOP_ECO)/6_2_clock.odb.stamp: flow/power/top_clock_eco.tcl flow/power/vt_recovery.tcl flow/smc_top/load_corners.tcl \
  constraints/smc_top.func.sdc
$(POWER_TOP_ECO)/6_2_clock.odb.stamp: private STAMP_READS = $(POWER_TOP)/6_final.odb $(POWER_TOP)/6_final.spef \
  $(POWER_LANE_VIEWS)/smc_lane_slow.lib $(POWER_LANE_VIEWS)/smc_lane_fast.lib

$(POWER_TOP_ECO)/6_final.odb: $(POWER_TOP_ECO)/6_final.odb.stamp | $(POWER_TOP_ECO)/6_2_clock.odb
	TOP_IN=$(POWER_TOP_ECO)/6_2_clock.odb TOP_OUT=$@ $(POWER_TOP_ECO_ENV) \
	  $(POWER_TOP_ECO_OPENROAD) flow/smc_top/eco.tcl > $(POWER_TOP_ECO)/logs/6_3_hold.log 2>&1 || \
	  { tail -20 $(POWER_TOP_ECO)/logs/6_3_hold.log; exit 1; }
	cp $(POWER_TOP_ECO)/6_2_clock.spef $(POWER_TOP_ECO)/6_final.spef
	cp $(POWER_TOP_ECO)/6_2_clock.lef $(POWER_TOP_ECO)/6_final.lef
$(POWER_TOP_ECO)/6_final.odb.stamp: $(POWER_TOP_ECO)/6_2_clock.odb.stamp flow/smc_top/eco.tcl flow/smc_top/clock_arrival.tcl \
  flow/smc_top/load_corners.tcl constraints/smc_top.func.sdc

$(POWER_TOP_ECO)/6_final.gds: $(POWER_TOP_ECO)/6_final.gds.stamp | $(POWER_TOP_ECO)/6_final.odb
	python3 flow/common/stream.py smc_top $(POWER_TOP_ECO)/6_final.def $@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $(POWER_LANE_VIEWS)/smc_lane.lef \
	  $(POWER_LANE)/6_final.gds > $(POWER_TOP_ECO)/logs/6_4_stream.log 2>&1 || \
	  { tail -20 $(POWER_TOP_ECO)/logs/6_4_stream.log; exit 1; }
$(POWER_TOP_ECO)/6_final.gds.stamp: $(POWER_TOP_ECO)/6_final.odb.stamp flow/common/stream.py $(POWER_LANE)/6_final.gds.stamp \
  $(POWER_LANE_VIEWS)/smc_lane.lef

# POWER TABLES
# From a sign-off run's power outputs (its final netlist, parasitics, port loads and workload activity):
# each instance's power split by scripts/power_split.tcl, then tabled by scripts/power_table.py.
# $(call power_table,name,sign-off folder,clock ports,macro Liberty,macro figures)
POWER_TABLES := build/power
POWER_TOP_CLOCKS := clk_core clk_fab $(foreach lane,0 1 2 3 4 5 6 7,sd$(lane)_rx_clk sd$(lane)_tx_clk)
power_table = mkdir -p $(POWER_TABLES) && \
  POWER_DB=$(2)/layout/final.odb POWER_SPEF=$(2)/parasitics/TT.spef POWER_PORTS=$(2)/power/ports.sdc \
  POWER_ACTIVITY=$(2)/activity/activity.tcl POWER_CLOCKS="$(3)" POWER_MACRO_LIBS="$(4)" POWER_OUT=$(POWER_TABLES)/$(1).tsv \
  openroad -threads 1 -no_init -no_splash -exit scripts/power_split.tcl > $(POWER_TABLES)/$(1).log 2>&1 && \
  $(PYTHON) scripts/power_table.py $(POWER_TABLES)/$(1).tsv --level $(1) $(5) > $(POWER_TABLES)/$(1).txt

.PHONY: power-tables-release11 power-tables

power-tables-release11:
	$(call power_table,smc_lane_tx_reset,build/signoff/smc_lane_tx_reset,clk_core rx_clk tx_clk,)
	$(call power_table,smc_top_tx_reset,build/signoff/smc_top_tx_reset,$(POWER_TOP_CLOCKS),$(TOP_MACRO_SLOW_LIBS) \
	  $(ECO_LANE_VIEWS)/smc_lane_typical.lib,--macro-mw fakeram7_64x256=8 --macro-mw fakeregfile_128x64=3)

power-tables:
	$(call power_table,smc_lane_lp,build/signoff/smc_lane_lp,clk_core rx_clk tx_clk,)
	$(call power_table,smc_top_lp,build/signoff/smc_top_lp,$(POWER_TOP_CLOCKS),$(TOP_MACRO_SLOW_LIBS) \
	  $(POWER_LANE_VIEWS)/smc_lane_typical.lib,--macro-mw fakeram7_64x256=8 --macro-mw fakeregfile_128x64=3)

# THE PROJECT'S OWN CHECKS ON RELEASE 1.2
# power-xcheck, power-long-run, power-scan-flush and the rest (flow/release_checks.mk) on this release's
# sources, lane and ECO top; the floorplan checks read the placed top
$(eval $(call release_checks,power,$(POWER),designs/smc_top_lp.json,$(POWER_LANE),$(POWER_LANE_VIEWS),$(POWER_TOP),$(POWER_TOP_ECO),smc_lane_lp,smc_top_lp,$(POWER_TOP_SETTINGS)))
