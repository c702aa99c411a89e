# Release 1.4: the restart number (specification, section Link states). The DOWN and TRAIN headers carry a
# number that the controller keeps across a core reset, and the link leaves DOWN and goes UP only on device
# headers that return it. Only top-level RTL changes (eco/number/rtl.patch on release 1.3's sources), so the
# top is built again with release 1.3's flow and release 1.2's clock and hold ECO, on release 1.2's lanes,
# and a hold ECO at scan ports follows. Uses the variables of flow/power/power.mk and flow/restart/restart.mk,
# so the root Makefile includes it after both.
NUMBER := build/eco/number
NUMBER_SRC := $(NUMBER)/src
NUMBER_PATCHES := eco/number/rtl.patch eco/number/tb.patch

.PHONY: number-src number-top-synth number-top number-picture

# PATCHED SOURCES
# Release 1.3's patched copy, RTL and bench, with this release's patches on top
number-src: $(NUMBER)/src.applied

$(NUMBER)/src.applied: $(NUMBER)/src.applied.stamp | $(RESTART)/src.applied
	rm -rf $(NUMBER_SRC)
	mkdir -p $(NUMBER_SRC)
	cp -r $(RESTART_SRC)/rtl $(RESTART_SRC)/tb $(NUMBER_SRC)/
	for patch in $(NUMBER_PATCHES); do patch -s -d $(NUMBER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(NUMBER_PATCHES) > $@
$(NUMBER)/src.applied.stamp: $(NUMBER_PATCHES) $(RESTART)/src.applied.stamp

# TOP
# Synthesis and the top's flow in this release's folders, then release 1.2's clock, slew and hold ECO on the
# routed top, each run by a make of its own with this release's folders. Release 1.3's clock slew ECO is not
# run: on this top's routed layout no clock net's sinks see over 34 ps at TT (its target is 54).
NUMBER_TOP := $(NUMBER)/smc_top
NUMBER_TOP_ECO := $(NUMBER)/smc_top_eco
NUMBER_TOP_HOLD := $(NUMBER)/smc_top_hold
NUMBER_TOP_SETTINGS = TOP_SYNTH_BUILD=$(NUMBER)/synth-top TOP_SYNTH_RTL=$(NUMBER_SRC)/rtl TOP_DIR=$(NUMBER_TOP) \
  TOP_NETLIST=$(NUMBER)/synth-top/1_synth.v $(POWER_LANE_INPUTS)

number-top-synth: number-src
	$(MAKE) top-synth $(NUMBER_TOP_SETTINGS)

number-top: number-top-synth power-lane power-lane-views
	$(MAKE) top-final $(NUMBER_TOP_SETTINGS)
	$(MAKE) power-top-eco POWER_TOP=$(NUMBER_TOP) POWER_TOP_ECO=$(NUMBER_TOP_ECO)
	$(MAKE) number-top-hold

# HOLD AT SCAN PORTS
# On the top after release 1.2's ECO: the first buffer behind each listed scan port becomes the hold buffer of
# the same footprint, and the nets on its pins are routed again (flow/number/port_hold_eco.tcl). Flat timing
# at FF found scan_in[29]'s first register 2.1 ps short of hold on release 1.4's top.
# $(eval $(call port_hold_rules,ECO_FOLDER,HOLD_FOLDER,PORTS)): the stage's rules for one release's folders
NUMBER_HOLD_PORTS := scan_in[29]
NUMBER_HOLD_OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

define port_hold_rules
$(2)/%.stamp: private STAMP_SETTINGS = $$(NUMBER_HOLD_OPENROAD) TOP_HOLD_PORTS=$(3)

$(2)/6_final.odb: $(2)/6_final.odb.stamp | $(1)/6_final.odb
	mkdir -p $(2)/logs $(2)/reports
	TOP_IN=$(1)/6_final.odb TOP_OUT=$$@ TOP_REPORTS=$(2)/reports \
	  TOP_LOG=$(2)/logs/6_5_port_hold.log TOP_HOLD_PORTS='$(3)' \
	  $$(NUMBER_HOLD_OPENROAD) flow/number/port_hold_eco.tcl > $(2)/logs/6_5_port_hold.log 2>&1 || \
	  { tail -20 $(2)/logs/6_5_port_hold.log; exit 1; }
$(2)/6_final.odb.stamp: flow/number/port_hold_eco.tcl flow/eco/route.tcl \
  flow/smc_top/final_outputs.tcl flow/common/netlist_query.tcl flow/power/vt_recovery.tcl
$(2)/6_final.odb.stamp: private STAMP_READS = $(1)/6_final.odb

$(2)/6_final.gds: $(2)/6_final.gds.stamp | $(2)/6_final.odb
	python3 flow/common/stream.py smc_top $(2)/6_final.def $$@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $$(POWER_LANE_VIEWS)/smc_lane.lef \
	  $$(POWER_LANE)/6_final.gds > $(2)/logs/6_6_stream.log 2>&1 || \
	  { tail -20 $(2)/logs/6_6_stream.log; exit 1; }
$(2)/6_final.gds.stamp: $(2)/6_final.odb.stamp flow/common/stream.py \
  $$(POWER_LANE)/6_final.gds.stamp $$(POWER_LANE_VIEWS)/smc_lane.lef
endef

.PHONY: number-top-hold
number-top-hold: $(NUMBER_TOP_HOLD)/6_final.gds
$(eval $(call port_hold_rules,$(NUMBER_TOP_ECO),$(NUMBER_TOP_HOLD),$(NUMBER_HOLD_PORTS)))

# LAYOUT PICTURE
# The final top from its GDS
number-picture: $(NUMBER_TOP_HOLD)/6_final_routed.png

$(NUMBER_TOP_HOLD)/6_final_routed.png: $(NUMBER_TOP_HOLD)/6_final_routed.png.stamp | $(NUMBER_TOP_HOLD)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_top $| $@ 800
$(NUMBER_TOP_HOLD)/6_final_routed.png.stamp: $(NUMBER_TOP_HOLD)/6_final.gds.stamp flow/common/layout_picture.py

# NEW BENCH RUNS
# Every run uses this release's bench and device model. The nested restarts fail on release 1.3's RTL and
# pass on this release's; the runs that lose one device header must pass on this release's.
NUMBER_BENCH := $(NUMBER)/bench
NUMBER_TOP_BENCH = $(addprefix $(NUMBER_SRC)/tb/,smc_tb_pkg.sv smc_serdes_model.sv smc_device_model.sv \
  smc_tb_ahb_master.sv smc_top_tb.sv)
include flow/number/bench_runs.mk

.PHONY: number-bench

number-bench: number-src
	$(call eco_tx_build,$(NUMBER_BENCH)/release13,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_restart.json) $(ECO_TX_CELLS) $(NUMBER_TOP_BENCH))
	$(call eco_tx_build,$(NUMBER_BENCH)/release14,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_number.json) $(ECO_TX_CELLS) $(NUMBER_TOP_BENCH))
	@status=0; $(foreach run,$(NUMBER_BENCH_RUNS),\
	  verdict=$$($(call eco_tx_run,$(NUMBER_BENCH)/release13,$(NUMBER_ARGS_$(run)),$(NUMBER_BENCH)/release13_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.3,$(NUMBER_BENCH)/release13_$(run).log,$$verdict,FAIL,$(NUMBER_FAILS_$(run))) ) || status=1; \
	  verdict=$$($(call eco_tx_run,$(NUMBER_BENCH)/release14,$(NUMBER_ARGS_$(run)),$(NUMBER_BENCH)/release14_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.4,$(NUMBER_BENCH)/release14_$(run).log,$$verdict,PASS,) ) || status=1;) \
	$(foreach run,$(NUMBER_LIVE_RUNS),\
	  verdict=$$($(call eco_tx_run,$(NUMBER_BENCH)/release14,$(NUMBER_ARGS_$(run)),$(NUMBER_BENCH)/release14_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.4,$(NUMBER_BENCH)/release14_$(run).log,$$verdict,PASS,) ) || status=1;) \
	exit $$status

# THE PROJECT'S OWN CHECKS ON RELEASE 1.4
# number-xcheck, number-long-run and the rest (flow/release_checks.mk) on this release's sources and top,
# with release 1.2's lane
$(eval $(call release_checks,number,$(NUMBER),designs/smc_top_number.json,$(POWER_LANE),$(POWER_LANE_VIEWS),$(NUMBER_TOP),$(NUMBER_TOP_HOLD),smc_lane_lp,smc_top_number,$(NUMBER_TOP_SETTINGS)))
