# INPUTS
# The lane enters as its placed abstract and its Liberty views. LANE_POWER_MW, the power of one lane from
# its own power run, is needed by the IR drop report only.
OPENROAD ?= openroad
NUM_CORES ?= 4

TOP_DIR := build/smc_top
TOP_FLOW := flow/smc_top
TOP_COMMON := $(wildcard flow/common/*.tcl flow/common/*.py)
TOP_NETLIST ?= build/synth-top/1_synth.v
TOP_SDC ?= constraints/smc_top.func.sdc
TOP_SHIFT_SDC ?= constraints/smc_top.shift.sdc
LANE_VIEWS ?= build/smc_lane/views
LANE_LEF ?= $(LANE_VIEWS)/smc_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/smc_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/smc_lane_fast.lib
LANE_GDS ?= build/smc_lane/6_final.gds
LANE_TREE_PS ?=
LANE_TREE_FAST_PS ?=
LANE_POWER_MW ?=

ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeregfile_128x64.lef
TOP_MACRO_SLOW_LIBS := $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

export TOP_NETLIST TOP_SDC TOP_SHIFT_SDC LANE_LEF LANE_LIB_SLOW LANE_LIB_FAST LANE_GDS LANE_TREE_PS LANE_TREE_FAST_PS LANE_POWER_MW TOP_MACRO_LEFS TOP_MACRO_SLOW_LIBS

# STAGES
# Each stage reads the database of the one before and writes its own under build/smc_top.
# One OpenROAD session a stage: $(call top_stage,script,input database,output database,log name,more settings)
top_stage = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
  TOP_IN=$(2) TOP_OUT=$(3) TOP_REPORTS=$(TOP_DIR)/reports $(5) \
  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit $(TOP_FLOW)/$(1) > $(TOP_DIR)/logs/$(4).log 2>&1 || \
  { tail -20 $(TOP_DIR)/logs/$(4).log; exit 1; }

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-final top-report top-ir top-picture top-check top-clean

top-floorplan: $(TOP_DIR)/1_4_tapcell.odb
top-pdn: $(TOP_DIR)/2_2_pins.odb
top-place: $(TOP_DIR)/3_3_place.odb
top-report: $(TOP_DIR)/reports/3_place_timing_func.rpt $(TOP_DIR)/reports/3_place_timing_shift.rpt
top-ir: $(TOP_DIR)/reports/3_place_ir.rpt
top-picture: $(TOP_DIR)/reports/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/reports/6_final.png

# FLOORPLAN
$(TOP_DIR)/1_1_floorplan.odb: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,floorplan.tcl,,$@,1_1_floorplan)

$(TOP_DIR)/1_2_partitions.odb: $(TOP_DIR)/1_1_floorplan.odb $(TOP_FLOW)/partitions.tcl
	$(call top_stage,partitions.tcl,$<,$@,1_2_partitions)

$(TOP_DIR)/1_3_macros.odb: $(TOP_DIR)/1_2_partitions.odb $(TOP_FLOW)/macros.tcl
	$(call top_stage,macros.tcl,$<,$@,1_3_macros)

$(TOP_DIR)/1_4_tapcell.odb: $(TOP_DIR)/1_3_macros.odb $(TOP_FLOW)/tapcell.tcl
	$(call top_stage,tapcell.tcl,$<,$@,1_4_tapcell)

# POWER GRID AND PINS
# Pins come after the grid, so that those on the north, west and east edges avoid the supply straps.
$(TOP_DIR)/2_1_pdn.odb: $(TOP_DIR)/1_4_tapcell.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn.tcl,$<,$@,2_1_pdn)

$(TOP_DIR)/2_2_pins.odb: $(TOP_DIR)/2_1_pdn.odb $(TOP_FLOW)/pins.tcl $(TOP_COMMON)
	$(call top_stage,pins.tcl,$<,$@,2_2_pins)

# PLACEMENT
$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_2_pins.odb $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/load_timing.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call top_stage,global_place.tcl,$<,$@,3_1_global)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_1_global.odb $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
	$(call top_stage,scan.tcl,$<,$@,3_2_scan)

$(TOP_DIR)/3_3_place.odb: $(TOP_DIR)/3_2_scan.odb $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/load_timing.tcl $(TOP_SDC)
	$(call top_stage,detail_place.tcl,$<,$@,3_3_place)

# CLOCK TREE
# Both corners from here on: setup at the slow one, hold at the fast one. With the lane's views from its
# placement, whose clocks are ideal, LANE_TREE_PS and LANE_TREE_FAST_PS give the lane's own clock tree
# latency at the slow and the fast corner; the routed lane's views carry it themselves.
TOP_TIMING := $(TOP_FLOW)/load_corners.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_SDC) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_TIMING)
	$(call top_stage,cts.tcl,$<,$@,4_cts)

# ROUTING
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_TIMING)
	$(call top_stage,route.tcl,$<,$@,5_1_grt)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/load_corners.tcl
	$(call top_stage,detail_route.tcl,$<,$@,5_route)

# FILL, GDS AND PICTURE
# The lanes enter the GDS as their own layout where it exists, else they stay abstracts.
$(TOP_DIR)/6_1_final.odb: $(TOP_DIR)/5_route.odb $(TOP_FLOW)/finish.tcl $(TOP_TIMING)
	$(call top_stage,finish.tcl,$<,$@,6_1_final)

# HOLD ECO
# Cells on the paths that miss hold on the extracted wires become their RVT twins, with no change to
# placement or wires, so the final stage's parasitics and abstract still hold.
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_1_final.odb $(TOP_FLOW)/eco.tcl $(TOP_TIMING)
	$(call top_stage,eco.tcl,$<,$@,6_2_eco)
	cp $(TOP_DIR)/6_1_final.spef $(TOP_DIR)/6_final.spef
	cp $(TOP_DIR)/6_1_final.lef $(TOP_DIR)/6_final.lef

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb flow/common/stream.py
	python3 flow/common/stream.py smc_top $(TOP_DIR)/6_final.def $@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $(LANE_LEF) $(LANE_GDS) > $(TOP_DIR)/logs/6_stream.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/6_stream.log; exit 1; }

$(TOP_DIR)/reports/6_final.png: $(TOP_DIR)/6_final.odb $(TOP_FLOW)/picture.tcl $(TOP_COMMON)
	$(call top_stage,picture.tcl,$<,,6_final_picture,TOP_PICTURE=$@)

# REPORTS
# Timing in each mode, from its own SDC
$(TOP_DIR)/reports/3_place_timing_func.rpt: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/report_timing.tcl $(TOP_FLOW)/load_timing.tcl $(TOP_SDC)
	$(call top_stage,report_timing.tcl,$<,,3_place_timing_func,TOP_MODE=func)

$(TOP_DIR)/reports/3_place_timing_shift.rpt: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/report_timing.tcl $(TOP_FLOW)/load_timing.tcl $(TOP_SHIFT_SDC)
	$(call top_stage,report_timing.tcl,$<,,3_place_timing_shift,TOP_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC))

$(TOP_DIR)/reports/3_place_ir.rpt: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/ir.tcl $(TOP_FLOW)/load_timing.tcl
	$(call top_stage,ir.tcl,$<,,3_place_ir)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/picture.tcl $(TOP_COMMON)
	$(call top_stage,picture.tcl,$<,,3_place_picture)

top-clean:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/logs $(TOP_DIR)/reports

# FLOORPLAN CHECK
# Lanes, channels, SRAM orientation and clearance, pin sides, keep-outs, scan ports and utilization of the
# placed top.
top-check: $(TOP_DIR)/3_3_place.odb $(TOP_FLOW)/check_floorplan.tcl
	TOP_IN=$< $(OPENROAD) -no_init -exit $(TOP_FLOW)/check_floorplan.tcl
