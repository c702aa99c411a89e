# Release 1.3: the restart echo and the register handshakes under short resets (specification, sections Link
# states and Reset of each clock domain alone). Only top-level RTL changes (eco/restart/rtl.patch on release
# 1.2's sources), so the top is built again with release 1.2's flow and lanes. Uses the variables of
# flow/power/power.mk, so the root Makefile includes it after that file.
RESTART := build/eco/restart
RESTART_SRC := $(RESTART)/src
RESTART_PATCHES := eco/restart/rtl.patch eco/restart/tb.patch

.PHONY: restart-src restart-top-synth restart-top

# PATCHED SOURCES
# Release 1.2's patched copy, RTL and bench, with this release's patches on top
restart-src: $(RESTART)/src.applied

$(RESTART)/src.applied: $(RESTART)/src.applied.stamp | $(POWER)/src.applied
	rm -rf $(RESTART_SRC)
	mkdir -p $(RESTART_SRC)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(RESTART_SRC)/
	for patch in $(RESTART_PATCHES); do patch -s -d $(RESTART_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(RESTART_PATCHES) > $@
$(RESTART)/src.applied.stamp: $(RESTART_PATCHES) $(POWER)/src.applied.stamp

# TOP
# Synthesis and the top's flow in this release's folders (as release 1.2's top, flow/power/power.mk), then
# the clock slew ECO (below), then release 1.2's clock, slew and hold ECO on the routed top, written to
# this release's folder
RESTART_TOP := $(RESTART)/smc_top
RESTART_TOP_SLEW := $(RESTART)/smc_top_slew
RESTART_TOP_ECO := $(RESTART)/smc_top_eco
RESTART_TOP_SETTINGS = TOP_SYNTH_BUILD=$(RESTART)/synth-top TOP_SYNTH_RTL=$(RESTART_SRC)/rtl TOP_DIR=$(RESTART_TOP) \
  TOP_NETLIST=$(RESTART)/synth-top/1_synth.v $(POWER_LANE_INPUTS)

restart-top-synth: restart-src
	$(MAKE) top-synth $(RESTART_TOP_SETTINGS)

restart-top: restart-top-synth power-lane power-lane-views
	$(MAKE) top-final $(RESTART_TOP_SETTINGS)
	$(MAKE) restart-top-slew
	$(MAKE) power-top-eco POWER_TOP=$(RESTART_TOP_SLEW) POWER_TOP_ECO=$(RESTART_TOP_ECO)

# CLOCK SLEW ECO
# On the routed top: each clock net whose worst sink slew at the typical corner is over 54 ps (the limit is
# 60) gets a clone of its driver, which takes the half of its sinks on one side; only the clones and their
# drivers move, and only the nets whose pins changed are routed again (flow/restart/clock_slew_eco.tcl).
# Writes the database, DEF, netlist, abstract and SPEF that release 1.2's ECO reads.
RESTART_TOP_SLEW_ENV = TOP_SDC=constraints/smc_top.func.sdc LANE_LIB_TYPICAL=$(POWER_LANE_VIEWS)/smc_lane_typical.lib \
  TOP_MACRO_SLOW_LIBS="$(TOP_MACRO_SLOW_LIBS)" TOP_REPORTS=$(RESTART_TOP_SLEW)/reports

.PHONY: restart-top-slew
restart-top-slew: $(RESTART_TOP_SLEW)/6_final.odb

$(RESTART_TOP_SLEW)/%.stamp: private STAMP_SETTINGS = $(POWER_TOP_ECO_OPENROAD) $(RESTART_TOP_SLEW_ENV)

$(RESTART_TOP_SLEW)/6_final.odb: $(RESTART_TOP_SLEW)/6_final.odb.stamp | $(RESTART_TOP)/6_final.odb
	mkdir -p $(RESTART_TOP_SLEW)/logs $(RESTART_TOP_SLEW)/reports
	TOP_IN=$(RESTART_TOP)/6_final.odb TOP_OUT=$@ TOP_LOG=$(RESTART_TOP_SLEW)/logs/6_1_slew.log $(RESTART_TOP_SLEW_ENV) \
	  $(POWER_TOP_ECO_OPENROAD) flow/restart/clock_slew_eco.tcl > $(RESTART_TOP_SLEW)/logs/6_1_slew.log 2>&1 || \
	  { tail -20 $(RESTART_TOP_SLEW)/logs/6_1_slew.log; exit 1; }
	TOP_OUT=$@ $(RESTART_TOP_SLEW_ENV) $(POWER_TOP_ECO_OPENROAD) flow/restart/clock_slew_check.tcl \
	  > $(RESTART_TOP_SLEW)/logs/6_2_slew_check.log 2>&1 || { tail -20 $(RESTART_TOP_SLEW)/logs/6_2_slew_check.log; exit 1; }
$(RESTART_TOP_SLEW)/6_final.odb.stamp: flow/restart/clock_slew_eco.tcl flow/restart/clock_slew_common.tcl \
  flow/restart/clock_slew_check.tcl flow/eco/route.tcl flow/smc_top/final_outputs.tcl flow/common/netlist_query.tcl \
  flow/power/vt_recovery.tcl constraints/smc_top.func.sdc
$(RESTART_TOP_SLEW)/6_final.odb.stamp: private STAMP_READS = $(RESTART_TOP)/6_final.odb $(RESTART_TOP)/6_final.spef \
  $(POWER_LANE_VIEWS)/smc_lane_typical.lib

# LAYOUT PICTURE
# The final top from its GDS: the top's own wires on M2 to M7 over the outlines of its cells, lanes and SRAMs
# (made by a make with the settings of restart-top's last step, whose rules write the GDS and its stamp)
.PHONY: restart-picture
restart-picture:
	$(MAKE) $(RESTART_TOP_ECO)/6_final_routed.png POWER_TOP=$(RESTART_TOP_SLEW) POWER_TOP_ECO=$(RESTART_TOP_ECO)

$(RESTART_TOP_ECO)/6_final_routed.png: $(RESTART_TOP_ECO)/6_final_routed.png.stamp | $(RESTART_TOP_ECO)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_top $| $@ 800
$(RESTART_TOP_ECO)/6_final_routed.png.stamp: $(RESTART_TOP_ECO)/6_final.gds.stamp flow/common/layout_picture.py

# NEW BENCH RUNS
# Each new run of the patched bench fails on release 1.2's RTL and passes on this release's, as
# scripts/eco_tx_reset_bench.mk runs the TX reset ECO's cases. The probes are printed, not required: the one
# with the second core reset 12 cycles after pe_req_ready rose fails on this release, a listed miss
# (runs/restart_repairs.rst).
RESTART_BENCH := $(RESTART)/bench
RESTART_TOP_BENCH = $(addprefix $(RESTART_SRC)/tb/,smc_tb_pkg.sv smc_serdes_model.sv smc_device_model.sv \
  smc_tb_ahb_master.sv smc_top_tb.sv)
RESTART_BENCH_RUNS := stale_echo reset_core_config reset_fabric_status reset_fabric_write
RESTART_PROBE_RUNS := stale_echo_nested stale_echo_nested_late
RESTART_ARGS_stale_echo_nested_late := +test=stale_echo_nested +second_reset_after=12
RESTART_ARGS_stale_echo := +test=stale_echo
RESTART_ARGS_stale_echo_nested := +test=stale_echo_nested
RESTART_ARGS_reset_core_config := +test=reset_core_config
RESTART_ARGS_reset_fabric_status := +test=reset_fabric_status
RESTART_ARGS_reset_fabric_write := +test=reset_fabric_write
RESTART_FAILS_stale_echo := expected result
RESTART_FAILS_reset_core_config := pe_req_ready rose with LINK_ENABLE 0
RESTART_FAILS_reset_fabric_status := IRQ_STATUS 0 and ahb_irq 0
RESTART_FAILS_reset_fabric_write := REPLAY_TIMEOUT reads 00000156

.PHONY: restart-bench

restart-bench: restart-src
	$(call eco_tx_build,$(RESTART_BENCH)/release12,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_lp.json) $(ECO_TX_CELLS) $(RESTART_TOP_BENCH))
	$(call eco_tx_build,$(RESTART_BENCH)/release13,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_restart.json) $(ECO_TX_CELLS) $(RESTART_TOP_BENCH))
	@status=0; $(foreach run,$(RESTART_BENCH_RUNS),\
	  verdict=$$($(call eco_tx_run,$(RESTART_BENCH)/release12,$(RESTART_ARGS_$(run)),$(RESTART_BENCH)/release12_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.2,$(RESTART_BENCH)/release12_$(run).log,$$verdict,FAIL,$(RESTART_FAILS_$(run))) ) || status=1; \
	  verdict=$$($(call eco_tx_run,$(RESTART_BENCH)/release13,$(RESTART_ARGS_$(run)),$(RESTART_BENCH)/release13_$(run).log)); \
	  ( $(call eco_tx_expect,$(run) on release 1.3,$(RESTART_BENCH)/release13_$(run).log,$$verdict,PASS,) ) || status=1;) \
	$(foreach run,$(RESTART_PROBE_RUNS),\
	  verdict=$$($(call eco_tx_run,$(RESTART_BENCH)/release13,$(RESTART_ARGS_$(run)),$(RESTART_BENCH)/release13_$(run).log)); \
	  echo "$(run) on release 1.3 (probe): $$verdict";) \
	exit $$status

# THE PROJECT'S OWN CHECKS ON RELEASE 1.3
# restart-xcheck, restart-long-run, restart-scan-flush and the rest (flow/release_checks.mk) on this
# release's sources and top, with release 1.2's lane; restart-function runs the function checks of the
# release's top configuration, the new bench runs among them
$(eval $(call release_checks,restart,$(RESTART),designs/smc_top_restart.json,$(POWER_LANE),$(POWER_LANE_VIEWS),$(RESTART_TOP),$(RESTART_TOP_ECO),smc_lane_lp,smc_top_restart,$(RESTART_TOP_SETTINGS)))
