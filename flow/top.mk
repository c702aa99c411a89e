# INPUTS
# The lane enters as its placed abstract and its Liberty views. LANE_POWER_MW, the power of one lane from
# its own power run, is needed by the IR drop report only.
OPENROAD ?= openroad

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
  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(TOP_FLOW)/$(1) > $(TOP_DIR)/logs/$(4).log 2>&1 || \
  { tail -20 $(TOP_DIR)/logs/$(4).log; exit 1; }

# A stage is two rules (flow/common/stamp.mk): its output, which depends on its stamp and, for the order
# only, on the database it reads ($|); and its stamp, which lists the stamp of that database and the files
# the stage reads, the netlist, constraints and lane views among them. Every stamp holds the settings below.
TOP_SETTINGS = $(OPENROAD) -threads $(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) LANE_TREE_PS=$(LANE_TREE_PS) \
  LANE_TREE_FAST_PS=$(LANE_TREE_FAST_PS)
$(TOP_DIR)/%.stamp: private STAMP_SETTINGS = $(TOP_SETTINGS)

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-final top-report top-ir top-picture top-check top-clean

top-floorplan: $(TOP_DIR)/1_4_tapcell.odb
top-pdn: $(TOP_DIR)/2_2_pins.odb
top-place: $(TOP_DIR)/3_3_place.odb
top-report: $(TOP_DIR)/reports/3_place_timing_func.rpt $(TOP_DIR)/reports/3_place_timing_shift.rpt
top-ir: $(TOP_DIR)/reports/3_place_ir.rpt
top-picture: $(TOP_DIR)/reports/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/reports/6_final.png $(TOP_DIR)/6_final_routed.png

# FLOORPLAN
$(TOP_DIR)/1_1_floorplan.odb: $(TOP_DIR)/1_1_floorplan.odb.stamp
	$(call top_stage,floorplan.tcl,,$@,1_1_floorplan)
$(TOP_DIR)/1_1_floorplan.odb.stamp: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)

$(TOP_DIR)/1_2_partitions.odb: $(TOP_DIR)/1_2_partitions.odb.stamp | $(TOP_DIR)/1_1_floorplan.odb
	$(call top_stage,partitions.tcl,$|,$@,1_2_partitions)
$(TOP_DIR)/1_2_partitions.odb.stamp: $(TOP_DIR)/1_1_floorplan.odb.stamp $(TOP_FLOW)/partitions.tcl

$(TOP_DIR)/1_3_macros.odb: $(TOP_DIR)/1_3_macros.odb.stamp | $(TOP_DIR)/1_2_partitions.odb
	$(call top_stage,macros.tcl,$|,$@,1_3_macros)
$(TOP_DIR)/1_3_macros.odb.stamp: $(TOP_DIR)/1_2_partitions.odb.stamp $(TOP_FLOW)/macros.tcl

$(TOP_DIR)/1_4_tapcell.odb: $(TOP_DIR)/1_4_tapcell.odb.stamp | $(TOP_DIR)/1_3_macros.odb
	$(call top_stage,tapcell.tcl,$|,$@,1_4_tapcell)
$(TOP_DIR)/1_4_tapcell.odb.stamp: $(TOP_DIR)/1_3_macros.odb.stamp $(TOP_FLOW)/tapcell.tcl

# POWER GRID AND PINS
# Pins come after the grid, so that those on the north, west and east edges avoid the supply straps.
$(TOP_DIR)/2_1_pdn.odb: $(TOP_DIR)/2_1_pdn.odb.stamp | $(TOP_DIR)/1_4_tapcell.odb
	$(call top_stage,pdn.tcl,$|,$@,2_1_pdn)
$(TOP_DIR)/2_1_pdn.odb.stamp: $(TOP_DIR)/1_4_tapcell.odb.stamp $(TOP_FLOW)/pdn.tcl

$(TOP_DIR)/2_2_pins.odb: $(TOP_DIR)/2_2_pins.odb.stamp | $(TOP_DIR)/2_1_pdn.odb
	$(call top_stage,pins.tcl,$|,$@,2_2_pins)
$(TOP_DIR)/2_2_pins.odb.stamp: $(TOP_DIR)/2_1_pdn.odb.stamp $(TOP_FLOW)/pins.tcl $(TOP_COMMON)

# PLACEMENT
TOP_PLACE_TIMING := $(TOP_FLOW)/load_timing.tcl $(TOP_SDC) $(LANE_LIB_SLOW) $(TOP_COMMON)

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/3_1_global.odb.stamp | $(TOP_DIR)/2_2_pins.odb
	$(call top_stage,global_place.tcl,$|,$@,3_1_global)
$(TOP_DIR)/3_1_global.odb.stamp: $(TOP_DIR)/2_2_pins.odb.stamp $(TOP_FLOW)/global_place.tcl $(TOP_PLACE_TIMING)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_2_scan.odb.stamp | $(TOP_DIR)/3_1_global.odb
	$(call top_stage,scan.tcl,$|,$@,3_2_scan)
$(TOP_DIR)/3_2_scan.odb.stamp: $(TOP_DIR)/3_1_global.odb.stamp $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_COMMON)

$(TOP_DIR)/3_3_place.odb: $(TOP_DIR)/3_3_place.odb.stamp | $(TOP_DIR)/3_2_scan.odb
	$(call top_stage,detail_place.tcl,$|,$@,3_3_place)
$(TOP_DIR)/3_3_place.odb.stamp: $(TOP_DIR)/3_2_scan.odb.stamp $(TOP_FLOW)/detail_place.tcl $(TOP_PLACE_TIMING)

# CLOCK TREE
# Both corners from here on: setup at the slow one, hold at the fast one. With the lane's views from its
# placement, whose clocks are ideal, LANE_TREE_PS and LANE_TREE_FAST_PS give the lane's own clock tree
# latency at the slow and the fast corner; the routed lane's views carry it themselves.
TOP_CORNERS := $(TOP_FLOW)/load_corners.tcl $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
TOP_TIMING := $(TOP_CORNERS) $(TOP_FLOW)/clock_arrival.tcl $(TOP_SDC) $(TOP_COMMON)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.odb.stamp | $(TOP_DIR)/3_3_place.odb
	$(call top_stage,cts.tcl,$|,$@,4_cts)
$(TOP_DIR)/4_cts.odb.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_TIMING)

# ROUTING
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.odb.stamp | $(TOP_DIR)/4_cts.odb
	$(call top_stage,route.tcl,$|,$@,5_1_grt)
$(TOP_DIR)/5_1_grt.odb.stamp: $(TOP_DIR)/4_cts.odb.stamp $(TOP_FLOW)/route.tcl $(TOP_TIMING)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.odb.stamp | $(TOP_DIR)/5_1_grt.odb
	$(call top_stage,detail_route.tcl,$|,$@,5_route)
$(TOP_DIR)/5_route.odb.stamp: $(TOP_DIR)/5_1_grt.odb.stamp $(TOP_FLOW)/detail_route.tcl $(TOP_CORNERS)

# FILL, GDS AND PICTURE
# The lanes enter the GDS as their own layout where it exists, else they stay abstracts.
$(TOP_DIR)/6_1_final.odb: $(TOP_DIR)/6_1_final.odb.stamp | $(TOP_DIR)/5_route.odb
	$(call top_stage,finish.tcl,$|,$@,6_1_final)
$(TOP_DIR)/6_1_final.odb.stamp: $(TOP_DIR)/5_route.odb.stamp $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/final_outputs.tcl $(TOP_TIMING)

# HOLD ECO
# Cells on the paths that miss hold on the extracted wires become their RVT twins, with no change to
# placement or wires, so the final stage's parasitics and abstract still hold.
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.odb.stamp | $(TOP_DIR)/6_1_final.odb
	$(call top_stage,eco.tcl,$|,$@,6_2_eco)
	cp $(TOP_DIR)/6_1_final.spef $(TOP_DIR)/6_final.spef
	cp $(TOP_DIR)/6_1_final.lef $(TOP_DIR)/6_final.lef
$(TOP_DIR)/6_final.odb.stamp: $(TOP_DIR)/6_1_final.odb.stamp $(TOP_FLOW)/eco.tcl $(TOP_TIMING)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.gds.stamp | $(TOP_DIR)/6_final.odb
	python3 flow/common/stream.py smc_top $(TOP_DIR)/6_final.def $@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $(LANE_LEF) $(LANE_GDS) > $(TOP_DIR)/logs/6_stream.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/6_stream.log; exit 1; }
$(TOP_DIR)/6_final.gds.stamp: $(TOP_DIR)/6_final.odb.stamp flow/common/stream.py $(LANE_LEF) $(LANE_GDS)

# The routed layout from the GDS: the top's own wires on M2 to M7 over the outlines of its cells, lanes and SRAMs
$(TOP_DIR)/6_final_routed.png: $(TOP_DIR)/6_final_routed.png.stamp | $(TOP_DIR)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_top $| $@ 800
$(TOP_DIR)/6_final_routed.png.stamp: $(TOP_DIR)/6_final.gds.stamp flow/common/layout_picture.py

$(TOP_DIR)/reports/6_final.png: $(TOP_DIR)/reports/6_final.png.stamp | $(TOP_DIR)/6_final.odb
	$(call top_stage,picture.tcl,$|,,6_final_picture,TOP_PICTURE=$@)
$(TOP_DIR)/reports/6_final.png.stamp: $(TOP_DIR)/6_final.odb.stamp $(TOP_FLOW)/picture.tcl $(TOP_COMMON)

# REPORTS
# Timing in each mode, from its own SDC
$(TOP_DIR)/reports/3_place_timing_func.rpt: $(TOP_DIR)/reports/3_place_timing_func.rpt.stamp | $(TOP_DIR)/3_3_place.odb
	$(call top_stage,report_timing.tcl,$|,,3_place_timing_func,TOP_MODE=func)
$(TOP_DIR)/reports/3_place_timing_func.rpt.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/report_timing.tcl $(TOP_PLACE_TIMING)

$(TOP_DIR)/reports/3_place_timing_shift.rpt: $(TOP_DIR)/reports/3_place_timing_shift.rpt.stamp | $(TOP_DIR)/3_3_place.odb
	$(call top_stage,report_timing.tcl,$|,,3_place_timing_shift,TOP_MODE=shift TOP_SDC=$(TOP_SHIFT_SDC))
$(TOP_DIR)/reports/3_place_timing_shift.rpt.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/report_timing.tcl \
                                                   $(TOP_PLACE_TIMING) $(TOP_SHIFT_SDC)

$(TOP_DIR)/reports/3_place_ir.rpt: $(TOP_DIR)/reports/3_place_ir.rpt.stamp | $(TOP_DIR)/3_3_place.odb
	$(call top_stage,ir.tcl,$|,,3_place_ir)
$(TOP_DIR)/reports/3_place_ir.rpt.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/ir.tcl $(TOP_PLACE_TIMING)
$(TOP_DIR)/reports/3_place_ir.rpt.stamp: private STAMP_SETTINGS = $(TOP_SETTINGS) LANE_POWER_MW=$(LANE_POWER_MW)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/reports/3_place.png.stamp | $(TOP_DIR)/3_3_place.odb
	$(call top_stage,picture.tcl,$|,,3_place_picture)
$(TOP_DIR)/reports/3_place.png.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/picture.tcl $(TOP_COMMON)

top-clean:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/logs $(TOP_DIR)/reports

# FLOORPLAN CHECK
# Lanes, channels, SRAM orientation and clearance, pin sides, keep-outs, scan ports and utilization of the
# placed top.
top-check: $(TOP_DIR)/reports/3_place_check.txt
	@cat $<

$(TOP_DIR)/reports/3_place_check.txt: $(TOP_DIR)/reports/3_place_check.txt.stamp | $(TOP_DIR)/3_3_place.odb
	$(call keep_output,TOP_IN=$| $(OPENROAD) -no_init -exit $(TOP_FLOW)/check_floorplan.tcl)
$(TOP_DIR)/reports/3_place_check.txt.stamp: $(TOP_DIR)/3_3_place.odb.stamp $(TOP_FLOW)/check_floorplan.tcl
