# TX reset ECO on release 1.0 (doc/plan.rst, section on the TX reset ECO).
# The committed RTL, bench and flow scripts build release 1.0. This ECO's RTL and bench changes are patches
# in eco/tx_reset/, applied to a copy of rtl/ and tb/ under build/eco/tx_reset/src, and its stages work on
# a copy of the lane's released database.
ECO_TX := build/eco/tx_reset
ECO_TX_SRC := $(ECO_TX)/src
ECO_TX_PATCHES := eco/tx_reset/rtl.patch $(wildcard eco/tx_reset/tb.patch)

.PHONY: eco-tx-reset-src

# PATCHED SOURCES
eco-tx-reset-src: $(ECO_TX_SRC)/applied

$(ECO_TX_SRC)/applied: $(ECO_TX_SRC)/applied.stamp
	rm -rf $(ECO_TX_SRC)
	mkdir -p $(ECO_TX_SRC)
	cp -r rtl tb $(ECO_TX_SRC)/
	for patch in $(ECO_TX_PATCHES); do patch -s -d $(ECO_TX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(ECO_TX_PATCHES) > $@
$(ECO_TX_SRC)/applied.stamp: $(ECO_TX_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)

# SYNTHESIS OF THE PATCHED LANE
# The lane's own settings (flow/smc_lane/config.mk) on the patched copy. The netlist gives the new
# registers and the fan-in cones that the edit stage copies into the released database.
ECO_LANE := $(ECO_TX)/smc_lane
ECO_LANE_ORFS := $(ECO_LANE)/orfs
ECO_RELEASE_LANE := build/smc_lane

.PHONY: eco-tx-reset-synth

eco-tx-reset-synth: $(ECO_LANE)/1_synth.v

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/1_synth.v.stamp | $(ECO_TX_SRC)/applied
	rm -rf $(ECO_LANE_ORFS)
	mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/eco_tx_reset/config.mk WORK_HOME=$(CURDIR)/$(ECO_LANE_ORFS) \
	  $(LANE_SYNTH_SETTINGS) synth > $(ECO_LANE)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_LANE)/logs/1_synth.log; exit 1; }
	cp $(ECO_LANE_ORFS)/reports/asap7/smc_lane/base/synth_stat.txt $(ECO_LANE)/reports/1_synth_stat.txt
	cp $(ECO_LANE_ORFS)/results/asap7/smc_lane/base/1_2_yosys.v $@
$(ECO_LANE)/1_synth.v.stamp: $(ECO_TX_SRC)/applied.stamp flow/eco_tx_reset/config.mk flow/smc_lane/config.mk $(LANE_SDC)
$(ECO_LANE)/1_synth.v.stamp: private STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME) $(LANE_SYNTH_SETTINGS)

# EDIT, PLACEMENT AND ROUTING
# The cones of the changed and new registers (flow/eco_tx_reset/cones.py) go into the released database,
# the old cones are swept, only the new cells are placed, and the touched nets are routed again.
ECO_CHANGED := u_tx_credit.txq_credit*

$(ECO_LANE)/%.stamp $(ECO_LANE)/views/%.stamp: private STAMP_SETTINGS = $(OPENROAD_BACKEND) $(ECO_CHANGED)

.PHONY: eco-tx-reset-lane eco-tx-reset-lane-views

$(ECO_LANE)/cones.tcl: $(ECO_LANE)/cones.tcl.stamp | $(ECO_LANE)/1_synth.v
	$(PYTHON) flow/eco_tx_reset/cones.py $(ECO_LANE)/1_synth.v --released $(ECO_RELEASE_LANE)/1_synth.v \
	  $(addprefix --changed ,$(ECO_CHANGED)) --prefix eco_tx_reset_ --out $@
$(ECO_LANE)/cones.tcl.stamp: $(ECO_LANE)/1_synth.v.stamp $(ECO_RELEASE_LANE)/1_synth.v.stamp flow/eco_tx_reset/cones.py

$(ECO_LANE)/5_3_eco.odb: $(ECO_LANE)/5_3_eco.odb.stamp | $(ECO_LANE)/cones.tcl $(ECO_RELEASE_LANE)/6_final.odb
	mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	ECO_RELEASE_DB=$(ECO_RELEASE_LANE)/6_final.odb ECO_CONES=$(ECO_LANE)/cones.tcl LANE_BUILD=$(ECO_LANE) \
	  openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit -log $(ECO_LANE)/logs/5_3_eco.log flow/eco_tx_reset/edit.tcl
$(ECO_LANE)/5_3_eco.odb.stamp: $(ECO_LANE)/cones.tcl.stamp $(ECO_RELEASE_LANE)/6_final.odb.stamp flow/eco_tx_reset/edit.tcl \
                               $(LANE_BACKEND_COMMON)

# FINAL LAYOUT AND VIEWS
# The lane's own final stage and view script, in the ECO's folder
eco-tx-reset-lane: $(ECO_LANE)/6_final.gds $(ECO_LANE)/6_final.png

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/6_final.odb.stamp | $(ECO_LANE)/5_3_eco.odb
	LANE_BUILD=$(ECO_LANE) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit -log $(ECO_LANE)/logs/6_1_finish.log \
	  flow/smc_lane/finish.tcl
$(ECO_LANE)/6_final.odb.stamp: $(ECO_LANE)/5_3_eco.odb.stamp $(LANE_SDC) flow/smc_lane/finish.tcl $(LANE_BACKEND_COMMON)

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.gds.stamp | $(ECO_LANE)/6_final.odb
	$(PYTHON_EXE) flow/common/stream.py smc_lane $(ECO_LANE)/6_final.def $@ > $(ECO_LANE)/logs/6_2_stream.log
$(ECO_LANE)/6_final.gds.stamp: $(ECO_LANE)/6_final.odb.stamp flow/common/stream.py

$(ECO_LANE)/6_final.png: $(ECO_LANE)/6_final.png.stamp | $(ECO_LANE)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_lane $| $@ 400
$(ECO_LANE)/6_final.png.stamp: $(ECO_LANE)/6_final.gds.stamp flow/common/layout_picture.py

ECO_LANE_VIEWS := $(ECO_LANE)/views
eco-tx-reset-lane-views: $(ECO_LANE_VIEWS)/smc_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE_VIEWS)/smc_lane_$(corner).lib)

$(ECO_LANE_VIEWS)/smc_lane_%.lib: $(ECO_LANE_VIEWS)/smc_lane_%.lib.stamp | $(ECO_LANE)/6_final.odb
	mkdir -p $(ECO_LANE_VIEWS)
	VIEW_DB=$(ECO_LANE)/6_final.odb VIEW_SPEF=$(ECO_LANE)/6_final.spef VIEW_SDC=$(LANE_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	  LANE_BUILD=$(ECO_LANE) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  -log $(ECO_LANE)/logs/7_views_$*.log flow/common/timing_view.tcl
$(foreach corner,$(LANE_CORNERS),$(ECO_LANE_VIEWS)/smc_lane_$(corner).lib.stamp): $(ECO_LANE)/6_final.odb.stamp $(LANE_SDC) \
  flow/common/timing_view.tcl $(FLOW_COMMON)

$(ECO_LANE_VIEWS)/smc_lane.lef: $(ECO_LANE)/6_final.odb
	mkdir -p $(ECO_LANE_VIEWS)
	cp $(ECO_LANE)/6_final.lef $@
