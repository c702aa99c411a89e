# Release 1.5: the restart number taken from the device after both resets (specification, section Link
# states). Number 0 means that the controller has none; rst_core_n and ahb_hresetn asserted together clear
# the number to 0, and the controller then takes the number after the one that the device returns. Only
# smc_top_link changes (eco/adopt/rtl.patch on release 1.4's sources), so the top is built again with
# release 1.3's flow and release 1.2's clock and hold ECO, on release 1.2's lanes. Uses the variables of
# flow/power/power.mk and flow/number/number.mk, so the root Makefile includes it after both.
ADOPT := build/eco/adopt
ADOPT_SRC := $(ADOPT)/src
ADOPT_PATCHES := eco/adopt/rtl.patch eco/adopt/tb.patch

.PHONY: adopt-src adopt-top-synth adopt-top adopt-picture

# PATCHED SOURCES
# Release 1.4's patched copy, RTL and bench, with this release's patches on top
adopt-src: $(ADOPT)/src.applied

$(ADOPT)/src.applied: $(ADOPT)/src.applied.stamp | $(NUMBER)/src.applied
	rm -rf $(ADOPT_SRC)
	mkdir -p $(ADOPT_SRC)
	cp -r $(NUMBER_SRC)/rtl $(NUMBER_SRC)/tb $(ADOPT_SRC)/
	for patch in $(ADOPT_PATCHES); do patch -s -d $(ADOPT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(ADOPT_PATCHES) > $@
$(ADOPT)/src.applied.stamp: $(ADOPT_PATCHES) $(NUMBER)/src.applied.stamp

# TOP
# Synthesis and the top's flow in this release's folders, then release 1.2's clock, slew and hold ECO on the
# routed top, each run by a make of its own with this release's folders, then this release's slack ECO
# (below). Release 1.3's clock slew ECO and release 1.4's hold ECO at scan ports are not run: on this top
# scan_in[29] drives its port buffer (BUFx4) straight, with no hold buffer for that ECO to swap
# (runs/restart_adopt.rst).
ADOPT_TOP := $(ADOPT)/smc_top
ADOPT_TOP_ECO := $(ADOPT)/smc_top_eco
ADOPT_TOP_SLACK := $(ADOPT)/smc_top_slack
ADOPT_TOP_SETTINGS = TOP_SYNTH_BUILD=$(ADOPT)/synth-top TOP_SYNTH_RTL=$(ADOPT_SRC)/rtl TOP_DIR=$(ADOPT_TOP) \
  TOP_NETLIST=$(ADOPT)/synth-top/1_synth.v $(POWER_LANE_INPUTS)

adopt-top-synth: adopt-src
	$(MAKE) top-synth $(ADOPT_TOP_SETTINGS)

adopt-top: adopt-top-synth power-lane power-lane-views
	$(MAKE) top-final $(ADOPT_TOP_SETTINGS)
	$(MAKE) power-top-eco POWER_TOP=$(ADOPT_TOP) POWER_TOP_ECO=$(ADOPT_TOP_ECO)
	$(MAKE) adopt-top-slack

# SLACK ECO
# On the top after release 1.2's ECO, the one setup miss at SS and the one hold miss at FF that the top's
# sign-off run found there go by threshold-voltage swaps (flow/adopt/slack_eco.tcl): no cell moves and no
# wire changes, so the parasitics, LEF and wires stay those of release 1.2's ECO.
ADOPT_SLACK_ENV = TOP_SDC=constraints/smc_top.func.sdc LANE_LIB_SLOW=$(POWER_LANE_VIEWS)/smc_lane_slow.lib \
  LANE_LIB_FAST=$(POWER_LANE_VIEWS)/smc_lane_fast.lib TOP_MACRO_SLOW_LIBS="$(TOP_MACRO_SLOW_LIBS)" \
  TOP_REPORTS=$(ADOPT_TOP_SLACK)/reports
ADOPT_SLACK_OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

.PHONY: adopt-top-slack
adopt-top-slack: $(ADOPT_TOP_SLACK)/6_final.gds

$(ADOPT_TOP_SLACK)/%.stamp: private STAMP_SETTINGS = $(ADOPT_SLACK_OPENROAD) $(ADOPT_SLACK_ENV)

$(ADOPT_TOP_SLACK)/6_final.odb: $(ADOPT_TOP_SLACK)/6_final.odb.stamp | $(ADOPT_TOP_ECO)/6_final.odb
	mkdir -p $(ADOPT_TOP_SLACK)/logs $(ADOPT_TOP_SLACK)/reports
	TOP_IN=$(ADOPT_TOP_ECO)/6_final.odb TOP_OUT=$@ $(ADOPT_SLACK_ENV) \
	  $(ADOPT_SLACK_OPENROAD) flow/adopt/slack_eco.tcl > $(ADOPT_TOP_SLACK)/logs/6_7_slack.log 2>&1 || \
	  { tail -20 $(ADOPT_TOP_SLACK)/logs/6_7_slack.log; exit 1; }
	cp $(ADOPT_TOP_ECO)/6_final.spef $(ADOPT_TOP_SLACK)/6_final.spef
	cp $(ADOPT_TOP_ECO)/6_final.lef $(ADOPT_TOP_SLACK)/6_final.lef
$(ADOPT_TOP_SLACK)/6_final.odb.stamp: flow/adopt/slack_eco.tcl flow/smc_top/load_corners.tcl \
  flow/smc_top/clock_arrival.tcl flow/power/vt_recovery.tcl constraints/smc_top.func.sdc
$(ADOPT_TOP_SLACK)/6_final.odb.stamp: private STAMP_READS = $(ADOPT_TOP_ECO)/6_final.odb

$(ADOPT_TOP_SLACK)/6_final.gds: $(ADOPT_TOP_SLACK)/6_final.gds.stamp | $(ADOPT_TOP_SLACK)/6_final.odb
	python3 flow/common/stream.py smc_top $(ADOPT_TOP_SLACK)/6_final.def $@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $(POWER_LANE_VIEWS)/smc_lane.lef \
	  $(POWER_LANE)/6_final.gds > $(ADOPT_TOP_SLACK)/logs/6_8_stream.log 2>&1 || \
	  { tail -20 $(ADOPT_TOP_SLACK)/logs/6_8_stream.log; exit 1; }
$(ADOPT_TOP_SLACK)/6_final.gds.stamp: $(ADOPT_TOP_SLACK)/6_final.odb.stamp flow/common/stream.py \
  $(POWER_LANE)/6_final.gds.stamp $(POWER_LANE_VIEWS)/smc_lane.lef

# LAYOUT PICTURE
# The final top from its GDS
adopt-picture: $(ADOPT_TOP_SLACK)/6_final_routed.png

$(ADOPT_TOP_SLACK)/6_final_routed.png: $(ADOPT_TOP_SLACK)/6_final_routed.png.stamp | $(ADOPT_TOP_SLACK)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_top $| $@ 800
$(ADOPT_TOP_SLACK)/6_final_routed.png.stamp: $(ADOPT_TOP_SLACK)/6_final.gds.stamp flow/common/layout_picture.py

# NEW BENCH RUNS
# Every run uses this release's bench and device model, on release 1.4's RTL and on this release's. The
# nested restarts by both resets fail on release 1.4's RTL and pass on this release's; release 1.4's nested
# and header-loss cases must pass on this release's.
ADOPT_BENCH := $(ADOPT)/bench
ADOPT_TOP_BENCH = $(addprefix $(ADOPT_SRC)/tb/,smc_tb_pkg.sv smc_serdes_model.sv smc_device_model.sv \
  smc_tb_ahb_master.sv smc_top_tb.sv)
include flow/adopt/bench_runs.mk

.PHONY: adopt-bench

adopt-bench: adopt-src number-src
	$(call eco_tx_build,$(ADOPT_BENCH)/release14,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_number.json) $(ECO_TX_CELLS) $(ADOPT_TOP_BENCH))
	$(call eco_tx_build,$(ADOPT_BENCH)/release15,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_adopt.json) $(ECO_TX_CELLS) $(ADOPT_TOP_BENCH))
	@status=0; $(foreach run,$(ADOPT_BENCH_RUNS),\
	  verdict=$$($(call eco_tx_run,$(ADOPT_BENCH)/release14,$(ADOPT_ARGS_$(run)),$(ADOPT_BENCH)/release14_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.4,$(ADOPT_BENCH)/release14_$(run).log,$$verdict,FAIL,$(ADOPT_FAILS_$(run))) ) || status=1; \
	  verdict=$$($(call eco_tx_run,$(ADOPT_BENCH)/release15,$(ADOPT_ARGS_$(run)),$(ADOPT_BENCH)/release15_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.5,$(ADOPT_BENCH)/release15_$(run).log,$$verdict,PASS,) ) || status=1;) \
	$(foreach run,$(ADOPT_KEPT_RUNS),\
	  verdict=$$($(call eco_tx_run,$(ADOPT_BENCH)/release15,$(ADOPT_ARGS_$(run)),$(ADOPT_BENCH)/release15_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.5,$(ADOPT_BENCH)/release15_$(run).log,$$verdict,PASS,) ) || status=1;) \
	exit $$status

# THE PROJECT'S OWN CHECKS ON RELEASE 1.5
# adopt-xcheck, adopt-long-run and the rest (flow/release_checks.mk) on this release's sources and top, with
# release 1.2's lane
$(eval $(call release_checks,adopt,$(ADOPT),designs/smc_top_adopt.json,$(POWER_LANE),$(POWER_LANE_VIEWS),$(ADOPT_TOP),$(ADOPT_TOP_SLACK),smc_lane_lp,smc_top_adopt,$(ADOPT_TOP_SETTINGS)))
