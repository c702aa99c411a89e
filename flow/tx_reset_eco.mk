# TX reset ECO on release 1.0 (specification, section TX reset ECO).
# The committed RTL, bench and flow scripts build release 1.0. This ECO's RTL and bench changes are patches
# in eco/tx_reset/, applied to a copy of rtl/ and tb/ under build/eco/tx_reset/src, and its stages work on
# a copy of the lane's released database. This file uses the lane's flow variables (flow/lane.mk,
# flow/lane_backend.mk), so its name sorts after theirs.
ECO_TX := build/eco/tx_reset
ECO_TX_SRC := $(ECO_TX)/src
ECO_TX_PATCHES := eco/tx_reset/rtl.patch $(wildcard eco/tx_reset/tb.patch)

.PHONY: eco-tx-reset-src

# PATCHED SOURCES
eco-tx-reset-src: $(ECO_TX)/src.applied

$(ECO_TX)/src.applied: $(ECO_TX)/src.applied.stamp
	rm -rf $(ECO_TX_SRC)
	mkdir -p $(ECO_TX_SRC)
	cp -r rtl tb $(ECO_TX_SRC)/
	for patch in $(ECO_TX_PATCHES); do patch -s -d $(ECO_TX_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(ECO_TX_PATCHES) > $@
$(ECO_TX)/src.applied.stamp: $(ECO_TX_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)

# SYNTHESIS OF THE PATCHED LANE
# The lane's own settings (flow/smc_lane/config.mk) on the patched copy. The netlist gives the new
# registers and the fan-in cones that the edit stage copies into the released database.
ECO_LANE := $(ECO_TX)/smc_lane
ECO_LANE_ORFS := $(ECO_LANE)/orfs
ECO_RELEASE_LANE := build/smc_lane

.PHONY: eco-tx-reset-synth

eco-tx-reset-synth: $(ECO_LANE)/1_synth.v

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/1_synth.v.stamp | $(ECO_TX)/src.applied
	rm -rf $(ECO_LANE_ORFS)
	mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/eco_tx_reset/config.mk WORK_HOME=$(CURDIR)/$(ECO_LANE_ORFS) \
	  $(LANE_SYNTH_SETTINGS) synth > $(ECO_LANE)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_LANE)/logs/1_synth.log; exit 1; }
	cp $(ECO_LANE_ORFS)/reports/asap7/smc_lane/base/synth_stat.txt $(ECO_LANE)/reports/1_synth_stat.txt
	cp $(ECO_LANE_ORFS)/results/asap7/smc_lane/base/1_2_yosys.v $@
$(ECO_LANE)/1_synth.v.stamp: eco/tx_reset/rtl.patch $(LANE_RTL) flow/eco_tx_reset/config.mk flow/smc_lane/config.mk $(LANE_SDC)
$(ECO_LANE)/1_synth.v.stamp: private STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME) $(LANE_SYNTH_SETTINGS)

# EDIT, PLACEMENT AND ROUTING
# The cones of the changed and new registers (flow/eco_tx_reset/cones.py) go into the released database,
# the old cones are swept, only the new cells are placed, the touched nets are routed again globally, and
# detailed routing redoes every signal net along those routes (flow/eco_tx_reset/edit.tcl says why).
ECO_CHANGED := u_tx_credit.txq_credit*

# Every stage of the ECO runs the lane's scripts on the ECO's folder
ECO_OPENROAD = LANE_BUILD=$(ECO_LANE) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

$(ECO_LANE)/%.stamp $(ECO_LANE)/views/%.stamp: private STAMP_SETTINGS = $(ECO_OPENROAD) $(ECO_CHANGED)

.PHONY: eco-tx-reset-lane eco-tx-reset-lane-views

$(ECO_LANE)/cones.tcl: $(ECO_LANE)/cones.tcl.stamp | $(ECO_LANE)/1_synth.v
	$(PYTHON) flow/eco_tx_reset/cones.py $(ECO_LANE)/1_synth.v --released $(ECO_RELEASE_LANE)/1_synth.v \
	  $(addprefix --changed ,$(ECO_CHANGED)) --prefix eco_tx_reset_ --out $@
$(ECO_LANE)/cones.tcl.stamp: $(ECO_LANE)/1_synth.v.stamp $(ECO_RELEASE_LANE)/1_synth.v.stamp flow/eco_tx_reset/cones.py

$(ECO_LANE)/5_route.odb: $(ECO_LANE)/5_route.odb.stamp | $(ECO_LANE)/cones.tcl $(ECO_RELEASE_LANE)/6_final.odb
	mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	ECO_RELEASE_DB=$(ECO_RELEASE_LANE)/6_final.odb ECO_CONES=$(ECO_LANE)/cones.tcl \
	  $(ECO_OPENROAD) -log $(ECO_LANE)/logs/5_2_edit.log flow/eco_tx_reset/edit.tcl
$(ECO_LANE)/5_route.odb.stamp: $(ECO_LANE)/cones.tcl.stamp $(ECO_RELEASE_LANE)/6_final.odb.stamp flow/eco_tx_reset/edit.tcl \
                               $(LANE_BACKEND_COMMON)

# NETLIST FOR THE EQUIVALENCE CHECK
# The released synthesis netlist with the same cones applied. Against a whole new synthesis of the patched
# RTL, sign-off's equivalence check left 16 registers of the RX CRC undecided: that synthesis had mapped
# their XOR trees apart from the released one.
$(ECO_LANE)/1_synth_patched.v: $(ECO_LANE)/1_synth_patched.v.stamp | $(ECO_LANE)/cones.tcl
	$(PYTHON) flow/eco_tx_reset/patch_netlist.py $(ECO_RELEASE_LANE)/1_synth.v --cones $(ECO_LANE)/cones.tcl --out $@
$(ECO_LANE)/1_synth_patched.v.stamp: $(ECO_LANE)/cones.tcl.stamp $(ECO_RELEASE_LANE)/1_synth.v.stamp \
                                     flow/eco_tx_reset/patch_netlist.py flow/eco_tx_reset/cones.py

# NAMES OF THE NEW REGISTERS
# The rest of the ECO works in a folder of its own, from a copy of the routed database in which the new
# registers carry their names as the netlist reader writes them (flow/eco_tx_reset/names.tcl).
ECO_FINAL := $(ECO_TX)/smc_lane_final
ECO_FINAL_OPENROAD = LANE_BUILD=$(ECO_FINAL) openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

$(ECO_FINAL)/%.stamp $(ECO_FINAL)/views/%.stamp: private STAMP_SETTINGS = $(ECO_FINAL_OPENROAD)

$(ECO_FINAL)/5_route.odb: $(ECO_FINAL)/5_route.odb.stamp | $(ECO_LANE)/5_route.odb
	mkdir -p $(ECO_FINAL)/logs $(ECO_FINAL)/reports
	ECO_EDIT_DB=$(ECO_LANE)/5_route.odb $(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/logs/5_2_names.log flow/eco_tx_reset/names.tcl
$(ECO_FINAL)/5_route.odb.stamp: $(ECO_LANE)/5_route.odb.stamp flow/eco_tx_reset/names.tcl

# HOLD OF THE SCAN CONNECTIONS
# The lane's own hold ECO (flow/smc_lane/eco_find.tcl and eco.tcl) on the rerouted database: a scan
# connection with under 2 ps of hold at the fast corner gets the RVT twin of its launching flop.
$(ECO_FINAL)/reports/5_3_eco_swaps.txt: $(ECO_FINAL)/reports/5_3_eco_swaps.txt.stamp | $(ECO_FINAL)/5_route.odb
	$(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/logs/5_3_eco_find.log flow/smc_lane/eco_find.tcl
$(ECO_FINAL)/reports/5_3_eco_swaps.txt.stamp: $(ECO_FINAL)/5_route.odb.stamp $(LANE_SDC) flow/smc_lane/eco_find.tcl \
                                             $(LANE_BACKEND_COMMON)

$(ECO_FINAL)/5_3_eco.odb: $(ECO_FINAL)/5_3_eco.odb.stamp | $(ECO_FINAL)/reports/5_3_eco_swaps.txt
	$(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/logs/5_3_eco.log flow/smc_lane/eco.tcl
$(ECO_FINAL)/5_3_eco.odb.stamp: $(ECO_FINAL)/reports/5_3_eco_swaps.txt.stamp flow/smc_lane/eco.tcl $(LANE_BACKEND_COMMON)

# FINAL LAYOUT AND VIEWS
# The lane's own final stage and view script, in the ECO's folder
eco-tx-reset-lane: $(ECO_FINAL)/6_final.gds $(ECO_FINAL)/6_final.png $(ECO_LANE)/1_synth_patched.v

$(ECO_FINAL)/6_final.odb: $(ECO_FINAL)/6_final.odb.stamp | $(ECO_FINAL)/5_3_eco.odb
	$(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/logs/6_1_finish.log flow/smc_lane/finish.tcl
$(ECO_FINAL)/6_final.odb.stamp: $(ECO_FINAL)/5_3_eco.odb.stamp $(LANE_SDC) flow/smc_lane/finish.tcl $(LANE_BACKEND_COMMON)

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_final.gds.stamp | $(ECO_FINAL)/6_final.odb
	$(PYTHON_EXE) flow/common/stream.py smc_lane $(ECO_FINAL)/6_final.def $@ > $(ECO_FINAL)/logs/6_2_stream.log
$(ECO_FINAL)/6_final.gds.stamp: $(ECO_FINAL)/6_final.odb.stamp flow/common/stream.py

$(ECO_FINAL)/6_final.png: $(ECO_FINAL)/6_final.png.stamp | $(ECO_FINAL)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py smc_lane $| $@ 400
$(ECO_FINAL)/6_final.png.stamp: $(ECO_FINAL)/6_final.gds.stamp flow/common/layout_picture.py

ECO_LANE_VIEWS := $(ECO_FINAL)/views
eco-tx-reset-lane-views: $(ECO_LANE_VIEWS)/smc_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE_VIEWS)/smc_lane_$(corner).lib)

$(ECO_LANE_VIEWS)/smc_lane_%.lib: $(ECO_LANE_VIEWS)/smc_lane_%.lib.stamp | $(ECO_FINAL)/6_final.odb
	mkdir -p $(ECO_LANE_VIEWS)
	VIEW_DB=$(ECO_FINAL)/6_final.odb VIEW_SPEF=$(ECO_FINAL)/6_final.spef VIEW_SDC=$(LANE_SDC) VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/logs/7_views_$*.log flow/common/timing_view.tcl
$(foreach corner,$(LANE_CORNERS),$(ECO_LANE_VIEWS)/smc_lane_$(corner).lib.stamp): $(ECO_FINAL)/6_final.odb.stamp $(LANE_SDC) \
  flow/common/timing_view.tcl $(FLOW_COMMON)

$(ECO_LANE_VIEWS)/smc_lane.lef: $(ECO_FINAL)/6_final.odb
	mkdir -p $(ECO_LANE_VIEWS)
	cp $(ECO_FINAL)/6_final.lef $@

# THE TOP WITH THE NEW LANES
# The top's layout is the released one: its database is copied as it is, and its GDS is streamed again
# with the new lane layout in each lane's place.
ECO_TOP := $(ECO_TX)/smc_top
ECO_RELEASE_TOP := build/smc_top

.PHONY: eco-tx-reset-top

eco-tx-reset-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.odb.stamp | $(ECO_RELEASE_TOP)/6_final.odb
	mkdir -p $(ECO_TOP)/logs
	for file in 6_final.odb 6_final.def 6_final.spef 6_final.lef; do cp $(ECO_RELEASE_TOP)/$$file $(ECO_TOP)/$$file.partial || exit 1; done
	for file in 6_final.def 6_final.spef 6_final.lef 6_final.odb; do mv $(ECO_TOP)/$$file.partial $(ECO_TOP)/$$file; done
$(ECO_TOP)/6_final.odb.stamp: $(ECO_RELEASE_TOP)/6_final.odb.stamp

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.gds.stamp | $(ECO_TOP)/6_final.odb
	python3 flow/common/stream.py smc_top $(ECO_TOP)/6_final.def $@ \
	  --macro fakeram7_64x256 --macro fakeregfile_128x64 --block smc_lane $(ECO_LANE_VIEWS)/smc_lane.lef $(ECO_FINAL)/6_final.gds \
	  > $(ECO_TOP)/logs/6_stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_stream.log; exit 1; }
$(ECO_TOP)/6_final.gds.stamp: $(ECO_TOP)/6_final.odb.stamp flow/common/stream.py $(ECO_FINAL)/6_final.gds.stamp \
                              $(ECO_LANE_VIEWS)/smc_lane.lef

# THE PROJECT'S OWN CHECKS ON THE ECO
# The same checks as on release 1.0, each with its inputs pointed at the patched sources, the ECO's
# databases or its sign-off runs, and its outputs in the ECO's folder.
ECO_TOP_RTL = $(shell $(PYTHON) -c "import json,glob;d=json.load(open('designs/smc_top_tx_reset.json'));print(' '.join(f for p in d['files'] for f in sorted(glob.glob(p))))")
ECO_TOP_BENCH = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/smc_top_tx_reset.json'))['bench']['files']))")

.PHONY: eco-tx-reset-xcheck eco-tx-reset-long-run eco-tx-reset-scan-flush eco-tx-reset-vt-share \
        eco-tx-reset-port-buffers eco-tx-reset-flat-timing eco-tx-reset-handoff-check

eco-tx-reset-xcheck: $(ECO_TX)/src.applied
	$(PYTHON) scripts/xcheck --rtl $(ECO_TX_SRC)/rtl --build $(ECO_TX)/checks/xcheck

eco-tx-reset-long-run: $(ECO_TX)/src.applied
	$(MAKE) long-run LONG_BUILD=$(ECO_TX)/long TOP_RTL="$(ECO_TOP_RTL)" TOP_BENCH="$(ECO_TOP_BENCH)"

eco-tx-reset-scan-flush:
	$(MAKE) scan-flush SCAN_DIR=$(ECO_TX)/scanflush SCAN_LANE_DB=$(ECO_FINAL)/6_final.odb SCAN_TOP_DB=$(ECO_TOP)/6_final.odb

eco-tx-reset-vt-share:
	$(MAKE) vt-share CHECKS_DIR=$(ECO_TX)/checks VT_LANE_DB=$(ECO_FINAL)/6_final.odb VT_TOP_DB=$(ECO_TOP)/6_final.odb

eco-tx-reset-port-buffers:
	$(MAKE) port-buffers CHECKS_DIR=$(ECO_TX)/checks PORT_LANE_DB=$(ECO_FINAL)/6_final.odb PORT_TOP_DB=$(ECO_TOP)/6_final.odb

eco-tx-reset-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=$(ECO_TX)/flat FLAT_SIGNOFF_LANE=build/signoff/smc_lane_tx_reset \
	  FLAT_SIGNOFF_TOP=build/signoff/smc_top_tx_reset FLAT_LANE_DB=$(ECO_FINAL)/6_final.odb FLAT_TOP_DB=$(ECO_TOP)/6_final.odb \
	  FLAT_LANE_VIEW=$(ECO_LANE_VIEWS)/smc_lane_slow.lib

eco-tx-reset-handoff-check:
	$(MAKE) handoff-check HANDOFF=$(ECO_TX)/handoff HANDOFF_LANE_BUILD=$(ECO_FINAL) HANDOFF_TOP_BUILD=$(ECO_TOP)

# FUNCTION OF THE PATCHED RTL
# The function checks of both ECO configurations (bench, coverage, mutants), as CI runs them on the release
.PHONY: eco-tx-reset-function

eco-tx-reset-function: $(ECO_TX)/src.applied
	$(SIGNOFF) run signoff/smc_lane_tx_reset.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/ci_smc_lane_tx_reset
	$(SIGNOFF) run signoff/smc_top_tx_reset.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/ci_smc_top_tx_reset
