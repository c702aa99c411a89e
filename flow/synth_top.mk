# Top-level synthesis (smc_top) with the lanes and the SRAM macros as black boxes.
# The root Makefile includes this file for the rule. The rule hands the same file to ORFS as its design
# configuration with SYNTH_TOP_CONFIG=1, which selects the ORFS settings below instead. It stops at the Yosys
# netlist: the database step of ORFS would need the lane's abstract, which the top's own flow reads.

ifeq ($(SYNTH_TOP_CONFIG),1)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = smc_top
export DESIGN_NICKNAME = smc_top
export PLATFORM = asap7

# Every storage array is flops or an instantiated macro. Memory inference would join the per-entry gated
# clocks of a FIFO into one memory that Yosys cannot map.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
# SYNTH_TOP_RTL names another copy of the RTL, such as a release's patched sources
SYNTH_TOP_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(SYNTH_TOP_RTL)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/smc_top.func.sdc

# The lane is hardened on its own and placed eight times. The macros' Liberty views make them black boxes.
export SYNTH_BLACKBOXES = smc_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/synth_blackbox_params.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# As for the lane: mapped at the slow corner for the core clock, LVT first, then SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

else

TOP_SYNTH_BUILD ?= build/synth-top
TOP_SYNTH_RTL ?= rtl
TOP_SYNTH_ORFS_RESULTS = $(TOP_SYNTH_BUILD)/orfs/results/asap7/smc_top/base
TOP_SYNTH_ORFS_REPORTS = $(TOP_SYNTH_BUILD)/orfs/reports/asap7/smc_top/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_SYNTH_SETTINGS = NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth

top-synth: $(TOP_SYNTH_BUILD)/1_synth.v

# The stamp (flow/common/stamp.mk) holds the RTL, the constraints, this file and the settings on make's
# command line. ORFS starts from an empty work folder, since its own make would compare dates.
$(TOP_SYNTH_BUILD)/1_synth.v: $(TOP_SYNTH_BUILD)/1_synth.v.stamp
	rm -rf $(TOP_SYNTH_BUILD)/orfs
	mkdir -p $(TOP_SYNTH_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/synth_top.mk SYNTH_TOP_CONFIG=1 \
	  SYNTH_TOP_RTL=$(CURDIR)/$(TOP_SYNTH_RTL) WORK_HOME=$(CURDIR)/$(TOP_SYNTH_BUILD)/orfs $(TOP_SYNTH_SETTINGS) \
	  $(CURDIR)/$(TOP_SYNTH_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_SYNTH_ORFS_REPORTS)/synth_stat.txt $(TOP_SYNTH_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_SYNTH_ORFS_RESULTS)/1_2_yosys.v $@
$(TOP_SYNTH_BUILD)/1_synth.v.stamp: $(wildcard $(TOP_SYNTH_RTL)/*.sv) constraints/smc_top.func.sdc flow/synth_top.mk \
                                    flow/common/synth_blackbox_params.tcl
$(TOP_SYNTH_BUILD)/1_synth.v.stamp: private STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME) $(TOP_SYNTH_SETTINGS)

endif
