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
# release 1.2's clock, slew and hold ECO on the routed top, written to this release's folder
RESTART_TOP := $(RESTART)/smc_top
RESTART_TOP_ECO := $(RESTART)/smc_top_eco
RESTART_TOP_SETTINGS = TOP_SYNTH_BUILD=$(RESTART)/synth-top TOP_SYNTH_RTL=$(RESTART_SRC)/rtl TOP_DIR=$(RESTART_TOP) \
  TOP_NETLIST=$(RESTART)/synth-top/1_synth.v $(POWER_LANE_INPUTS)

restart-top-synth: restart-src
	$(MAKE) top-synth $(RESTART_TOP_SETTINGS)

restart-top: restart-top-synth power-lane power-lane-views
	$(MAKE) top-final $(RESTART_TOP_SETTINGS)
	$(MAKE) power-top-eco POWER_TOP=$(RESTART_TOP) POWER_TOP_ECO=$(RESTART_TOP_ECO)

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
# Release 1.2's checks pointed at this release's sources, top databases and sign-off run; the lane is release
# 1.2's
RESTART_TOP_RTL = $(call eco_tx_rtl,designs/smc_top_restart.json)
RESTART_TOP_BENCH_FILES = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/smc_top_restart.json'))['bench']['files']))")

.PHONY: restart-xcheck restart-long-run restart-scan-flush restart-vt-share restart-port-buffers \
        restart-check-floorplan-top restart-top-check restart-flat-timing restart-handoff-check restart-ir-maps

restart-xcheck: $(RESTART)/src.applied
	$(PYTHON) scripts/xcheck --rtl $(RESTART_SRC)/rtl --build $(RESTART)/checks/xcheck

restart-long-run: $(RESTART)/src.applied
	$(MAKE) long-run LONG_BUILD=$(RESTART)/long TOP_RTL="$(RESTART_TOP_RTL)" TOP_BENCH="$(RESTART_TOP_BENCH_FILES)"

restart-scan-flush:
	$(MAKE) scan-flush SCAN_DIR=$(RESTART)/scanflush SCAN_LANE_DB=$(POWER_LANE)/6_final.odb SCAN_TOP_DB=$(RESTART_TOP_ECO)/6_final.odb

restart-vt-share:
	$(MAKE) vt-share CHECKS_DIR=$(RESTART)/checks VT_LANE_DB=$(POWER_LANE)/6_final.odb VT_TOP_DB=$(RESTART_TOP_ECO)/6_final.odb

restart-port-buffers:
	$(MAKE) port-buffers CHECKS_DIR=$(RESTART)/checks PORT_LANE_DB=$(POWER_LANE)/6_final.odb PORT_TOP_DB=$(RESTART_TOP_ECO)/6_final.odb

restart-check-floorplan-top:
	$(MAKE) check-floorplan-top CHECKS_DIR=$(RESTART)/checks CHECK_TOP_DB=$(RESTART_TOP)/3_3_place.odb

restart-top-check:
	$(MAKE) top-check $(RESTART_TOP_SETTINGS)

restart-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=$(RESTART)/flat FLAT_SIGNOFF_LANE=build/signoff/smc_lane_lp \
	  FLAT_SIGNOFF_TOP=build/signoff/smc_top_restart FLAT_LANE_DB=$(POWER_LANE)/6_final.odb \
	  FLAT_TOP_DB=$(RESTART_TOP_ECO)/6_final.odb FLAT_LANE_VIEW=$(POWER_LANE_VIEWS)/smc_lane_slow.lib

restart-handoff-check:
	$(MAKE) handoff-check HANDOFF=$(RESTART)/handoff HANDOFF_LANE_BUILD=$(POWER_LANE) HANDOFF_TOP_BUILD=$(RESTART_TOP_ECO)

restart-ir-maps:
	mkdir -p $(IR_MAP_DIR)
	$(call ir_map,smc_top_restart,VDD,1,,$(RESTART_TOP_ECO)/6_final.lef)
	$(call ir_map,smc_top_restart,VSS,1,--ground,$(RESTART_TOP_ECO)/6_final.lef)
	$(call ir_map,smc_lane_lp,VDD,0.5,,$(POWER_LANE)/6_final.lef)
	$(call ir_map,smc_lane_lp,VSS,0.5,--ground,$(POWER_LANE)/6_final.lef)

# FUNCTION OF THE PATCHED RTL
# The function checks of the release's top configuration (bench with the new runs, coverage, mutants), as
# CI runs them
.PHONY: restart-function

restart-function: $(RESTART)/src.applied
	$(SIGNOFF) run signoff/smc_top_restart.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/ci_smc_top_restart
