# Lane partition (smc_lane): clock tree, routing, the final layout and the hand-off views, then sign-off.
# Included by the root Makefile after flow/lane.mk, whose LANE_BUILD and LANE_SDC it uses.

LANE_BACKEND_COMMON := flow/smc_lane/corners.tcl flow/smc_lane/stage_common.tcl flow/smc_lane/rvt_flops.tcl $(FLOW_COMMON)
LANE_OWN_VIEWS := $(LANE_BUILD)/views
LANE_CORNERS := slow typical fast

OPENROAD_BACKEND = LANE_BUILD=$(LANE_BUILD) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

# Each stage's stamp (flow/common/stamp.mk) holds the command line that runs the stage
$(LANE_BUILD)/4_%.stamp $(LANE_BUILD)/5_%.stamp $(LANE_BUILD)/6_%.stamp $(LANE_BUILD)/reports/5_%.stamp $(LANE_OWN_VIEWS)/%.stamp: \
  private STAMP_SETTINGS = $(OPENROAD_BACKEND)

.PHONY: lane-cts lane-route lane-final lane-views lane-signoff

# CLOCK TREE
lane-cts: $(LANE_BUILD)/4_cts.odb

$(LANE_BUILD)/4_1_tree.odb: $(LANE_BUILD)/4_1_tree.odb.stamp | $(LANE_BUILD)/3_place.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/4_1_tree.log flow/smc_lane/cts.tcl
$(LANE_BUILD)/4_1_tree.odb.stamp: $(LANE_BUILD)/3_place.odb.stamp $(LANE_SDC) flow/smc_lane/cts.tcl $(LANE_BACKEND_COMMON)

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/4_cts.odb.stamp | $(LANE_BUILD)/4_1_tree.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/4_2_repair.log flow/smc_lane/cts_repair.tcl
$(LANE_BUILD)/4_cts.odb.stamp: $(LANE_BUILD)/4_1_tree.odb.stamp $(LANE_SDC) flow/smc_lane/cts_repair.tcl $(LANE_BACKEND_COMMON)

# ROUTING
lane-route: $(LANE_BUILD)/5_route.odb

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/5_1_grt.odb.stamp | $(LANE_BUILD)/4_cts.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/5_1_grt.log flow/smc_lane/route.tcl
$(LANE_BUILD)/5_1_grt.odb.stamp: $(LANE_BUILD)/4_cts.odb.stamp $(LANE_SDC) flow/smc_lane/route.tcl $(LANE_BACKEND_COMMON)

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_route.odb.stamp | $(LANE_BUILD)/5_1_grt.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/5_2_route.log flow/smc_lane/detail_route.tcl
$(LANE_BUILD)/5_route.odb.stamp: $(LANE_BUILD)/5_1_grt.odb.stamp $(LANE_SDC) flow/smc_lane/detail_route.tcl $(LANE_BACKEND_COMMON)

# ECO ON THE ROUTED LANE
# Scan connections whose hold slack on the extracted wires is under 2 ps at the fast corner: the
# launching flop becomes its RVT twin, with no change to placement or wires.
.PHONY: lane-eco
lane-eco: $(LANE_BUILD)/5_3_eco.odb

$(LANE_BUILD)/reports/5_3_eco_swaps.txt: $(LANE_BUILD)/reports/5_3_eco_swaps.txt.stamp | $(LANE_BUILD)/5_route.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/5_3_eco_find.log flow/smc_lane/eco_find.tcl
$(LANE_BUILD)/reports/5_3_eco_swaps.txt.stamp: $(LANE_BUILD)/5_route.odb.stamp $(LANE_SDC) flow/smc_lane/eco_find.tcl \
                                               $(LANE_BACKEND_COMMON)

$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_3_eco.odb.stamp | $(LANE_BUILD)/reports/5_3_eco_swaps.txt
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/5_3_eco.log flow/smc_lane/eco.tcl
$(LANE_BUILD)/5_3_eco.odb.stamp: $(LANE_BUILD)/reports/5_3_eco_swaps.txt.stamp flow/smc_lane/eco.tcl $(LANE_BACKEND_COMMON)

# FINAL LAYOUT
# Fill, the final database, DEF, netlist and SPEF, then the GDS from the DEF and the kit's cell layouts
lane-final: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/6_final.png

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.odb.stamp | $(LANE_BUILD)/5_3_eco.odb
	$(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/6_1_finish.log flow/smc_lane/finish.tcl
$(LANE_BUILD)/6_final.odb.stamp: $(LANE_BUILD)/5_3_eco.odb.stamp $(LANE_SDC) flow/smc_lane/finish.tcl $(LANE_BACKEND_COMMON)

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.gds.stamp | $(LANE_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/common/stream.py smc_lane $(LANE_BUILD)/6_final.def $@ > $(LANE_BUILD)/logs/6_2_stream.log
$(LANE_BUILD)/6_final.gds.stamp: $(LANE_BUILD)/6_final.odb.stamp flow/common/stream.py

$(LANE_BUILD)/6_final.png: $(LANE_BUILD)/6_final.png.stamp | $(LANE_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_lane $| $@ 400
$(LANE_BUILD)/6_final.png.stamp: $(LANE_BUILD)/6_final.gds.stamp flow/common/layout_picture.py

# HAND-OFF VIEWS
# A Liberty view for each corner, each written in a session of its own, the abstract LEF, and copies of
# the GDS, netlist, SPEF and the constraints of both modes. The copies depend on their source by date.
lane-views: $(LANE_OWN_VIEWS)/smc_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_OWN_VIEWS)/smc_lane_$(corner).lib) \
            $(LANE_OWN_VIEWS)/smc_lane.gds $(LANE_OWN_VIEWS)/smc_lane.v $(LANE_OWN_VIEWS)/smc_lane.spef \
            $(LANE_OWN_VIEWS)/smc_lane.func.sdc $(LANE_OWN_VIEWS)/smc_lane.shift.sdc

$(LANE_OWN_VIEWS)/smc_lane_%.lib: $(LANE_OWN_VIEWS)/smc_lane_%.lib.stamp | $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_OWN_VIEWS)
	VIEW_DB=$(LANE_BUILD)/6_final.odb VIEW_SPEF=$(LANE_BUILD)/6_final.spef VIEW_SDC=$(LANE_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(OPENROAD_BACKEND) -log $(LANE_BUILD)/logs/7_views_$*.log flow/common/timing_view.tcl
$(foreach corner,$(LANE_CORNERS),$(LANE_OWN_VIEWS)/smc_lane_$(corner).lib.stamp): $(LANE_BUILD)/6_final.odb.stamp $(LANE_SDC) \
  flow/common/timing_view.tcl $(FLOW_COMMON)

# This rule replaces the placement-stage abstract of flow/lane.mk once the routed lane exists
$(LANE_OWN_VIEWS)/smc_lane.lef: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_OWN_VIEWS)
	cp $(LANE_BUILD)/6_final.lef $@

$(LANE_OWN_VIEWS)/smc_lane.gds: $(LANE_BUILD)/6_final.gds
	mkdir -p $(LANE_OWN_VIEWS)
	cp $< $@

$(LANE_OWN_VIEWS)/smc_lane.v: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_OWN_VIEWS)
	cp $(LANE_BUILD)/6_final.v $@

$(LANE_OWN_VIEWS)/smc_lane.spef: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_OWN_VIEWS)
	cp $(LANE_BUILD)/6_final.spef $@

$(LANE_OWN_VIEWS)/smc_lane.%.sdc: constraints/smc_lane.%.sdc
	mkdir -p $(LANE_OWN_VIEWS)
	cp $< $@

# SIGN-OFF
lane-signoff: $(LANE_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/smc_lane.toml -j $(SIGNOFF_THREADS)
