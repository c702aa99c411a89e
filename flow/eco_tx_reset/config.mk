# The lane's synthesis settings, on the patched copy of the RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../smc_lane/config.mk

ECO_SOURCE := $(PROJECT_ROOT)/build/eco/tx_reset/src/rtl
export VERILOG_FILES = $(ECO_SOURCE)/smc_pkg.sv \
                       $(ECO_SOURCE)/smc_sync2.sv \
                       $(ECO_SOURCE)/smc_reset_sync.sv \
                       $(ECO_SOURCE)/smc_clock_gate.sv \
                       $(ECO_SOURCE)/smc_crc32_update.sv \
                       $(sort $(wildcard $(ECO_SOURCE)/smc_lane*.sv))
