# TX reset ECO bench runs (specification, section TX reset ECO).
# The patched bench is built with Verilator as sign-off builds a bench (--binary --timing, 1ns/1ps, warnings
# stop nothing, run from the project root with +period_ns=1.25 added last), once on the release RTL and once
# on the patched RTL. A run passes when its last line is BENCH PASS and no line says BENCH FAIL. On the
# release RTL each run must fail, and on the assertion that the ECO answers; on the patched RTL it must pass.
ECO_TX_BENCH := $(ECO_TX)/bench
ECO_TX_SRC_TB := $(ECO_TX_SRC)/tb
ECO_TX_CELLS := tb/xcheck/ICGx1_ASAP7_75t_L.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_TX_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_CORES) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# FIRST LINES OF THE EXPECTED FAILURES ON THE RELEASE RTL
ECO_TX_LANE_FAILS := reset_tx_pulse: a word was accepted
ECO_TX_TOP_FAILS := short TX reset: the controller's link stayed UP

# $(call eco_tx_rtl,design.json): the design's RTL files in its order, globs expanded
eco_tx_rtl = $(shell $(PYTHON) -c "import json,glob;d=json.load(open('$(1)'));print(' '.join(f for p in d['files'] for f in sorted(glob.glob(p))))")

# $(call eco_tx_build,folder,top,files): builds folder/obj/bench and records its build time
eco_tx_build = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  { $(ECO_TX_VERILATOR) --top-module $(2) --Mdir $(1)/obj -o bench $(3) > $(1)/build.log 2>&1 || \
    { echo "$(1): the bench does not build, see $(1)/build.log"; exit 1; }; } && \
  echo "$$(( $$(date +%s) - start )) s" > $(1)/build_seconds

# $(call eco_tx_run,folder,plusargs,log): runs the bench from the project root; prints PASS or FAIL
# The last line is the last one that the bench printed, without Verilator's report and FIGURE lines.
eco_tx_run = $(1)/obj/bench $(2) +period_ns=1.25 > $(3) 2>&1; code=$$?; \
  last=$$(grep -vE '^(FIGURE |SIGNOFF |- (Verilator|S i m|.*: Verilog ))|^[[:space:]]*$$' $(3) | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' $(3); \
  then echo PASS; else echo FAIL; fi

# $(call eco_tx_expect,name,log,verdict,wanted verdict,first error text)
# With a first error text, the first ERROR or BENCH FAIL line of the log must hold it.
eco_tx_expect = first=$$(grep -m 1 -E "^ERROR|^BENCH FAIL " $(2) | cut -c 1-160); \
  echo "$(1): $(3) (expected $(4))$${first:+; first error: $$first}"; \
  if [ "$(3)" != "$(4)" ]; then exit 1; fi; \
  if [ -n "$(5)" ] && ! grep -m 1 -E "^ERROR|^BENCH FAIL " $(2) | grep -qF "$(5)"; then echo "$(1): fails on another check"; exit 1; fi

ECO_TX_LANE_BENCH = $(ECO_TX_SRC_TB)/lane/smc_lane_tb.sv
ECO_TX_TOP_BENCH = $(addprefix $(ECO_TX_SRC_TB)/,smc_tb_pkg.sv smc_serdes_model.sv smc_device_model.sv \
  smc_tb_ahb_master.sv smc_top_tb.sv)
ECO_TX_TOP_MACROS := macros/fakeram7_64x256.v macros/fakeregfile_128x64.v

.PHONY: eco-tx-reset-bench eco-tx-reset-bench-lane eco-tx-reset-bench-top

eco-tx-reset-bench: eco-tx-reset-bench-lane eco-tx-reset-bench-top

# LANE
eco-tx-reset-bench-lane: eco-tx-reset-src
	$(call eco_tx_build,$(ECO_TX_BENCH)/lane_release,smc_lane_tb,$(call eco_tx_rtl,designs/smc_lane.json) $(ECO_TX_CELLS) $(ECO_TX_LANE_BENCH))
	$(call eco_tx_build,$(ECO_TX_BENCH)/lane_patched,smc_lane_tb,$(call eco_tx_rtl,designs/smc_lane_tx_reset.json) $(ECO_TX_CELLS) $(ECO_TX_LANE_BENCH))
	@verdict=$$($(call eco_tx_run,$(ECO_TX_BENCH)/lane_release,+test=reset_tx_pulse +seed=12,$(ECO_TX_BENCH)/lane_release.log)); \
	$(call eco_tx_expect,lane reset_tx_pulse on the release RTL,$(ECO_TX_BENCH)/lane_release.log,$$verdict,FAIL,$(ECO_TX_LANE_FAILS))
	@verdict=$$($(call eco_tx_run,$(ECO_TX_BENCH)/lane_patched,+test=reset_tx_pulse +seed=12,$(ECO_TX_BENCH)/lane_patched.log)); \
	$(call eco_tx_expect,lane reset_tx_pulse on the patched RTL,$(ECO_TX_BENCH)/lane_patched.log,$$verdict,PASS,); \
	grep -h "^reset_tx_pulse:" $(ECO_TX_BENCH)/lane_patched.log

# TOP
eco-tx-reset-bench-top: eco-tx-reset-src
	$(call eco_tx_build,$(ECO_TX_BENCH)/top_release,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top.json) $(ECO_TX_CELLS) $(ECO_TX_TOP_BENCH))
	$(call eco_tx_build,$(ECO_TX_BENCH)/top_patched,smc_top_tb,$(ECO_TX_TOP_MACROS) $(call eco_tx_rtl,designs/smc_top_tx_reset.json) $(ECO_TX_CELLS) $(ECO_TX_TOP_BENCH))
	@verdict=$$($(call eco_tx_run,$(ECO_TX_BENCH)/top_release,+test=reset_tx_short,$(ECO_TX_BENCH)/top_release.log)); \
	$(call eco_tx_expect,top reset_tx_short on the release RTL,$(ECO_TX_BENCH)/top_release.log,$$verdict,FAIL,$(ECO_TX_TOP_FAILS))
	@verdict=$$($(call eco_tx_run,$(ECO_TX_BENCH)/top_patched,+test=reset_tx_short,$(ECO_TX_BENCH)/top_patched.log)); \
	$(call eco_tx_expect,top reset_tx_short on the patched RTL,$(ECO_TX_BENCH)/top_patched.log,$$verdict,PASS,); \
	grep -h "^short TX reset: .* of 8 pulses" $(ECO_TX_BENCH)/top_patched.log
