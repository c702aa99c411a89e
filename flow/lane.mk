# Lane partition (smc_lane): synthesis through placement and the placement-stage views.
# Included by the root Makefile and run from the project root.

LANE_BUILD := build/smc_lane
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/smc_lane/base
LANE_ORFS_REPORTS := $(LANE_BUILD)/orfs/reports/asap7/smc_lane/base
LANE_RTL := rtl/smc_pkg.sv rtl/smc_sync2.sv rtl/smc_reset_sync.sv rtl/smc_clock_gate.sv rtl/smc_crc32_update.sv \
            $(wildcard rtl/smc_lane*.sv)
LANE_SDC := constraints/smc_lane.func.sdc
FLOW_COMMON := $(wildcard flow/common/*.tcl flow/common/*.py)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_SYNTH_SETTINGS = NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LANE_DONT_USE)"

OPENROAD_STAGE = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

# Each stage's stamp (flow/common/stamp.mk) holds the command line that runs the stage
$(LANE_BUILD)/%.stamp: private STAMP_SETTINGS = $(OPENROAD_STAGE)

.PHONY: lane-synth lane-floorplan lane-place

# SYNTHESIS
# ORFS starts from an empty work folder, since its own make would compare dates
lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.v.stamp
	rm -rf $(LANE_BUILD)/orfs
	mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/smc_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_BUILD)/orfs \
	  $(LANE_SYNTH_SETTINGS) synth
	cp $(LANE_ORFS_REPORTS)/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@
$(LANE_BUILD)/1_synth.v.stamp: $(LANE_RTL) $(LANE_SDC) flow/smc_lane/config.mk
$(LANE_BUILD)/1_synth.v.stamp: private STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME) $(LANE_SYNTH_SETTINGS)

# FLOORPLAN
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/2_1_floorplan.odb.stamp | $(LANE_BUILD)/1_synth.v
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/2_1_floorplan.log flow/smc_lane/floorplan.tcl
$(LANE_BUILD)/2_1_floorplan.odb.stamp: $(LANE_BUILD)/1_synth.v.stamp $(LANE_SDC) flow/smc_lane/floorplan.tcl $(FLOW_COMMON)

$(LANE_BUILD)/2_2_scan_swap.odb: $(LANE_BUILD)/2_2_scan_swap.odb.stamp | $(LANE_BUILD)/2_1_floorplan.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/2_2_scan_swap.log flow/smc_lane/scan_swap.tcl
$(LANE_BUILD)/2_2_scan_swap.odb.stamp: $(LANE_BUILD)/2_1_floorplan.odb.stamp flow/smc_lane/scan_swap.tcl $(FLOW_COMMON)

$(LANE_BUILD)/2_3_tapcells.odb: $(LANE_BUILD)/2_3_tapcells.odb.stamp | $(LANE_BUILD)/2_2_scan_swap.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/2_3_tapcells.log flow/smc_lane/tapcells.tcl
$(LANE_BUILD)/2_3_tapcells.odb.stamp: $(LANE_BUILD)/2_2_scan_swap.odb.stamp flow/smc_lane/tapcells.tcl $(FLOW_COMMON)

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/2_floorplan.odb.stamp | $(LANE_BUILD)/2_3_tapcells.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/2_4_power_grid.log flow/smc_lane/power_grid.tcl
$(LANE_BUILD)/2_floorplan.odb.stamp: $(LANE_BUILD)/2_3_tapcells.odb.stamp flow/smc_lane/power_grid.tcl $(FLOW_COMMON)

# PLACEMENT
lane-place: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/reports/3_place_setup.txt

$(LANE_BUILD)/2_5_pins.odb: $(LANE_BUILD)/2_5_pins.odb.stamp | $(LANE_BUILD)/2_floorplan.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/2_5_pins.log flow/smc_lane/pins.tcl
$(LANE_BUILD)/2_5_pins.odb.stamp: $(LANE_BUILD)/2_floorplan.odb.stamp flow/smc_lane/pins.tcl $(FLOW_COMMON)

$(LANE_BUILD)/3_1_port_flops.odb: $(LANE_BUILD)/3_1_port_flops.odb.stamp | $(LANE_BUILD)/2_5_pins.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_1_port_flops.log flow/smc_lane/port_flops.tcl
$(LANE_BUILD)/3_1_port_flops.odb.stamp: $(LANE_BUILD)/2_5_pins.odb.stamp flow/smc_lane/port_flops.tcl $(FLOW_COMMON)

$(LANE_BUILD)/3_2_global_place.odb: $(LANE_BUILD)/3_2_global_place.odb.stamp | $(LANE_BUILD)/3_1_port_flops.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_2_global_place.log flow/smc_lane/global_place.tcl
$(LANE_BUILD)/3_2_global_place.odb.stamp: $(LANE_BUILD)/3_1_port_flops.odb.stamp flow/smc_lane/global_place.tcl $(LANE_SDC) \
                                          $(FLOW_COMMON)

$(LANE_BUILD)/3_3_scan_stitch.odb: $(LANE_BUILD)/3_3_scan_stitch.odb.stamp | $(LANE_BUILD)/3_2_global_place.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_3_scan_stitch.log flow/smc_lane/scan_stitch.tcl
$(LANE_BUILD)/3_3_scan_stitch.odb.stamp: $(LANE_BUILD)/3_2_global_place.odb.stamp flow/smc_lane/scan_stitch.tcl $(FLOW_COMMON)

$(LANE_BUILD)/3_4_repair.odb: $(LANE_BUILD)/3_4_repair.odb.stamp | $(LANE_BUILD)/3_3_scan_stitch.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_4_repair.log flow/smc_lane/repair.tcl
$(LANE_BUILD)/3_4_repair.odb.stamp: $(LANE_BUILD)/3_3_scan_stitch.odb.stamp flow/smc_lane/repair.tcl $(LANE_SDC) $(FLOW_COMMON)

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.odb.stamp | $(LANE_BUILD)/3_4_repair.odb
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_5_detail_place.log flow/smc_lane/detail_place.tcl
$(LANE_BUILD)/3_place.odb.stamp: $(LANE_BUILD)/3_4_repair.odb.stamp flow/smc_lane/detail_place.tcl $(FLOW_COMMON)

$(LANE_BUILD)/reports/3_place_setup.txt: $(LANE_BUILD)/reports/3_place_setup.txt.stamp | $(LANE_BUILD)/3_place.odb
	rm -f $(LANE_BUILD)/reports/3_place_paths.txt
	$(OPENROAD_STAGE) -log $(LANE_BUILD)/logs/3_6_report_place.log flow/smc_lane/report_place.tcl
$(LANE_BUILD)/reports/3_place_setup.txt.stamp: $(LANE_BUILD)/3_place.odb.stamp flow/smc_lane/report_place.tcl $(LANE_SDC) \
                                               $(FLOW_COMMON)
