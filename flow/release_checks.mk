# THE PROJECT'S OWN CHECKS ON A RELEASE BUILT BY PATCHES
# The checks of the first release's hierarchy, each pointed at a later release's sources, databases and
# sign-off runs, with its outputs in that release's folder. Each release's makefile defines its targets:
# $(eval $(call release_checks,NAME,FOLDER,DESIGN,LANE,LANE_VIEWS,TOP,TOP_FINAL,LANE_LEVEL,TOP_LEVEL,TOP_SETTINGS))
#  NAME: the targets' prefix (NAME-xcheck and so on); FOLDER: the release's build folder, which holds the
#  patched sources (src/, src.applied); DESIGN: the top's design description; LANE, LANE_VIEWS: the lane's
#  final folder and its views; TOP: the top's flow folder, whose placement the floorplan checks read;
#  TOP_FINAL: the final top's folder; LANE_LEVEL, TOP_LEVEL: both levels' sign-off configurations (their runs
#  are read from build/signoff); TOP_SETTINGS: the settings that the top's flow ran with.

# $(call design_bench,design.json): the bench files of a design description
design_bench = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(1)'))['bench']['files']))")

define release_checks
.PHONY: $(1)-xcheck $(1)-long-run $(1)-scan-flush $(1)-vt-share $(1)-port-buffers $(1)-check-floorplan-top \
        $(1)-top-check $(1)-flat-timing $(1)-handoff-check $(1)-ir-maps $(1)-function

$(1)-xcheck: $(2)/src.applied
	$$(PYTHON) scripts/xcheck --rtl $(2)/src/rtl --build $(2)/checks/xcheck

$(1)-long-run: $(2)/src.applied
	$$(MAKE) long-run LONG_BUILD=$(2)/long TOP_RTL="$$(call eco_tx_rtl,$(3))" TOP_BENCH="$$(call design_bench,$(3))"

$(1)-scan-flush:
	$$(MAKE) scan-flush SCAN_DIR=$(2)/scanflush SCAN_LANE_DB=$(4)/6_final.odb SCAN_TOP_DB=$(7)/6_final.odb

$(1)-vt-share:
	$$(MAKE) vt-share CHECKS_DIR=$(2)/checks VT_LANE_DB=$(4)/6_final.odb VT_TOP_DB=$(7)/6_final.odb

$(1)-port-buffers:
	$$(MAKE) port-buffers CHECKS_DIR=$(2)/checks PORT_LANE_DB=$(4)/6_final.odb PORT_TOP_DB=$(7)/6_final.odb

$(1)-check-floorplan-top:
	$$(MAKE) check-floorplan-top CHECKS_DIR=$(2)/checks CHECK_TOP_DB=$(6)/3_3_place.odb

$(1)-top-check:
	$$(MAKE) top-check $(10)

$(1)-flat-timing:
	$$(MAKE) flat-timing FLAT_DIR=$(2)/flat FLAT_SIGNOFF_LANE=build/signoff/$(8) FLAT_SIGNOFF_TOP=build/signoff/$(9) \
	  FLAT_LANE_DB=$(4)/6_final.odb FLAT_TOP_DB=$(7)/6_final.odb FLAT_LANE_VIEW=$(5)/smc_lane_slow.lib

$(1)-handoff-check:
	$$(MAKE) handoff-check HANDOFF=$(2)/handoff HANDOFF_LANE_BUILD=$(4) HANDOFF_TOP_BUILD=$(7)

$(1)-ir-maps:
	mkdir -p $$(IR_MAP_DIR)
	$$(call ir_map,$(9),VDD,1,,$(7)/6_final.lef)
	$$(call ir_map,$(9),VSS,1,--ground,$(7)/6_final.lef)
	$$(call ir_map,$(8),VDD,0.5,,$(4)/6_final.lef)
	$$(call ir_map,$(8),VSS,0.5,--ground,$(4)/6_final.lef)

# The function checks of the release's top configuration (bench, coverage, mutants), as CI runs them
$(1)-function: $(2)/src.applied
	$$(SIGNOFF) run signoff/$(9).toml --only lock,design,bench,coverage,mutants -j $$(NUM_CORES) \
	  --out build/signoff/ci_$(9)
endef
