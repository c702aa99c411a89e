PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = smc_lane
export DESIGN_NICKNAME = smc_lane
export PLATFORM = asap7

# Every storage array is flops (SRAMs are instantiated macros). Memory inference would join the
# per-entry gated clocks of a FIFO into one memory that Yosys cannot map.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/smc_pkg.sv \
                       $(PROJECT_ROOT)/rtl/smc_sync2.sv \
                       $(PROJECT_ROOT)/rtl/smc_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/smc_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/smc_crc32_update.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/smc_lane*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/smc_lane.func.sdc

# SYNTHESIS
# Mapped at the slow corner for the core clock. LVT gives the flops and clock buffers, SLVT the fast logic.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The kit's adder map (FAx1, HAxp5) is slow at 800 MHz; plain gates map faster.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
