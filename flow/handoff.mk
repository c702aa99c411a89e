# HAND-OFF VIEWS
# For each level, from its final database and GDS, into build/handoff/NAME/: the GDS, the LEF abstract, a
# Liberty view at SS, TT and FF (one OpenROAD session a corner), the netlist, the SPEF and the SDC of both
# modes. The top's views time the lanes with the lane's hand-off Liberty of the same corner.
# HANDOFF_LANE_BUILD and HANDOFF_TOP_BUILD name the folders that hold 6_final.odb and 6_final.gds.
HANDOFF_LANE_BUILD ?= build/smc_lane
HANDOFF_TOP_BUILD ?= build/smc_top
HANDOFF_LANE_DB ?= $(HANDOFF_LANE_BUILD)/6_final.odb
HANDOFF_LANE_GDS ?= $(HANDOFF_LANE_BUILD)/6_final.gds
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/6_final.gds

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
HANDOFF_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
H_LANE := $(HANDOFF)/smc_lane
H_TOP := $(HANDOFF)/smc_top

.PHONY: handoff handoff-lane handoff-top handoff-check handoff-check-lane handoff-check-top handoff-check-bad

handoff: handoff-lane handoff-top

# The views of one level: $(call handoff_views,NAME)
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc

handoff-lane: $(call handoff_views,smc_lane)
handoff-top: $(call handoff_views,smc_top)

# GDS
$(H_LANE)/smc_lane.gds: $(HANDOFF_LANE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(H_TOP)/smc_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLIST AND PARASITICS
# One session a level. The kit's extraction rules hold one model, so one SPEF serves all three corners.
$(H_LANE)/smc_lane.lef $(H_LANE)/smc_lane.v $(H_LANE)/smc_lane.spef &: $(HANDOFF_LANE_DB) flow/handoff/layout_views.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_LANE_DB) HANDOFF_DIR=$(H_LANE) $(HANDOFF_OPENROAD) flow/handoff/layout_views.tcl \
	  > $(HANDOFF_WORK)/smc_lane_layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/smc_lane_layout.log; exit 1; }

$(H_TOP)/smc_top.lef $(H_TOP)/smc_top.v $(H_TOP)/smc_top.spef &: $(HANDOFF_TOP_DB) flow/handoff/layout_views.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_DIR=$(H_TOP) $(HANDOFF_OPENROAD) flow/handoff/layout_views.tcl \
	  > $(HANDOFF_WORK)/smc_top_layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/smc_top_layout.log; exit 1; }

# LIBERTY
# $(call handoff_liberty,NAME,corner tag,database,macro Liberty)
handoff_liberty = mkdir -p $(HANDOFF_WORK) && \
  VIEW_DB=$(3) VIEW_SPEF=$(HANDOFF)/$(1)/$(1).spef VIEW_SDC=constraints/$(1).func.sdc \
  VIEW_CORNER=$(call handoff_corner,$(2)) VIEW_MACRO_LIBS="$(4)" VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib \
  VIEW_SDC_OUT=$(HANDOFF_WORK)/$(1)_$(2).views.sdc \
  $(HANDOFF_OPENROAD) flow/common/timing_view.tcl > $(HANDOFF_WORK)/$(1)_$(2)_liberty.log 2>&1 || \
  { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_liberty.log; exit 1; }

$(H_LANE)/smc_lane_%.lib: $(HANDOFF_LANE_DB) $(H_LANE)/smc_lane.spef constraints/smc_lane.func.sdc \
                          flow/common/timing_view.tcl flow/common/settings.tcl
	$(call handoff_liberty,smc_lane,$*,$(HANDOFF_LANE_DB),)

$(H_TOP)/smc_top_%.lib: $(HANDOFF_TOP_DB) $(H_TOP)/smc_top.spef $(H_LANE)/smc_lane_%.lib constraints/smc_top.func.sdc \
                        flow/common/timing_view.tcl flow/common/settings.tcl
	$(call handoff_liberty,smc_top,$*,$(HANDOFF_TOP_DB),$(H_LANE)/smc_lane_$*.lib $(HANDOFF_SRAM_LIBS))

# CONSTRAINTS
$(HANDOFF)/%.sdc:
	mkdir -p $(@D)
	cp constraints/$(notdir $@) $@

$(H_LANE)/smc_lane.func.sdc: constraints/smc_lane.func.sdc
$(H_LANE)/smc_lane.shift.sdc: constraints/smc_lane.shift.sdc
$(H_TOP)/smc_top.func.sdc: constraints/smc_top.func.sdc
$(H_TOP)/smc_top.shift.sdc: constraints/smc_top.shift.sdc

# READ-BACK CHECK
# In fresh sessions: the LEF against the routed database, and each Liberty view's port arcs against the
# routed level's own port timing at that corner (flow/handoff/port_timing.tcl, then check_liberty.tcl in
# OpenSTA), both with the SDC's 4 fF on every output. Setup and hold must agree within 1 ps. Clock to out
# must agree within 5 ps: the views read up to 3.7 ps early on outputs behind long wires, also at a load of
# their own tables, where interpolation plays no part.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_LOAD := 4
HANDOFF_TOLERANCE := 1
HANDOFF_TOLERANCE_OUT := 5

# The routed tables stay for the record
.SECONDARY: $(foreach level,smc_lane smc_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)_$(corner).routed.tsv))

handoff-check: handoff-check-lane handoff-check-top
handoff-check-lane: $(HANDOFF_CHECK)/smc_lane_lef.txt \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/smc_lane_$(corner).liberty.tsv)
handoff-check-top: $(HANDOFF_CHECK)/smc_top_lef.txt \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/smc_top_$(corner).liberty.tsv)

# $(call handoff_lef_check,database,LEF,report)
handoff_lef_check = mkdir -p $(HANDOFF_CHECK) && \
  CHECK_DB=$(1) CHECK_LEF=$(2) CHECK_REPORT=$(3) $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl \
  > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

$(HANDOFF_CHECK)/smc_lane_lef.txt: $(H_LANE)/smc_lane.lef $(HANDOFF_LANE_DB) flow/handoff/check_lef.tcl
	$(call handoff_lef_check,$(HANDOFF_LANE_DB),$<,$@)

$(HANDOFF_CHECK)/smc_top_lef.txt: $(H_TOP)/smc_top.lef $(HANDOFF_TOP_DB) flow/handoff/check_lef.tcl
	$(call handoff_lef_check,$(HANDOFF_TOP_DB),$<,$@)

# $(call handoff_port_timing,NAME,corner tag,database,macro Liberty)
handoff_port_timing = mkdir -p $(HANDOFF_CHECK) && \
  CHECK_DB=$(3) CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef CHECK_SDC=constraints/$(1).func.sdc \
  CHECK_CORNER=$(call handoff_corner,$(2)) CHECK_MACRO_LIBS="$(4)" CHECK_TABLE=$(HANDOFF_CHECK)/$(1)_$(2).routed.tsv \
  CHECK_LOAD=$(HANDOFF_LOAD) \
  CHECK_WRAPPER=$(HANDOFF_CHECK)/$(1)_$(2)/$(1)_wrapper.v \
  $(HANDOFF_OPENROAD) flow/handoff/port_timing.tcl > $(HANDOFF_CHECK)/$(1)_$(2).routed.log 2>&1 || \
  { tail -20 $(HANDOFF_CHECK)/$(1)_$(2).routed.log; exit 1; }

$(HANDOFF_CHECK)/smc_lane_%.routed.tsv: $(H_LANE)/smc_lane_%.lib constraints/smc_lane.func.sdc flow/handoff/port_timing.tcl
	mkdir -p $(HANDOFF_CHECK)/smc_lane_$*
	$(call handoff_port_timing,smc_lane,$*,$(HANDOFF_LANE_DB),)

$(HANDOFF_CHECK)/smc_top_%.routed.tsv: $(H_TOP)/smc_top_%.lib constraints/smc_top.func.sdc flow/handoff/port_timing.tcl
	mkdir -p $(HANDOFF_CHECK)/smc_top_$*
	$(call handoff_port_timing,smc_top,$*,$(HANDOFF_TOP_DB),$(H_LANE)/smc_lane_$*.lib $(HANDOFF_SRAM_LIBS))

# $(call handoff_liberty_check,Liberty,wrapper,routed table,report)
handoff_liberty_check = CHECK_LIB=$(1) CHECK_WRAPPER=$(2) CHECK_TABLE=$(3) CHECK_REPORT=$(4) \
  CHECK_LOAD=$(HANDOFF_LOAD) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_TOLERANCE_OUT=$(HANDOFF_TOLERANCE_OUT) \
  sta -no_init -exit flow/handoff/check_liberty.tcl > $(basename $(4)).log 2>&1 || \
  { tail -5 $(basename $(4)).log; exit 1; }

$(HANDOFF_CHECK)/smc_lane_%.liberty.tsv: $(HANDOFF_CHECK)/smc_lane_%.routed.tsv flow/handoff/check_liberty.tcl
	$(call handoff_liberty_check,$(H_LANE)/smc_lane_$*.lib,$(HANDOFF_CHECK)/smc_lane_$*/smc_lane_wrapper.v,$<,$@)

$(HANDOFF_CHECK)/smc_top_%.liberty.tsv: $(HANDOFF_CHECK)/smc_top_%.routed.tsv flow/handoff/check_liberty.tcl
	$(call handoff_liberty_check,$(H_TOP)/smc_top_$*.lib,$(HANDOFF_CHECK)/smc_top_$*/smc_top_wrapper.v,$<,$@)

# BAD INPUTS
# The checks must fail on a lane LEF without the pin rx_clk, and on a lane SS view whose setup of rxq_realign
# is 5 ps off, each on the row that the edit breaks.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

handoff-check-bad: $(H_LANE)/smc_lane.lef $(HANDOFF_CHECK)/smc_lane_SS.routed.tsv
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN rx_clk$$/ { skip = 1 } !skip { print } /^  END rx_clk$$/ { skip = 0 }' $(H_LANE)/smc_lane.lef \
	  > $(HANDOFF_BAD)/smc_lane.lef
	! grep -q '^  PIN rx_clk$$' $(HANDOFF_BAD)/smc_lane.lef
	! CHECK_DB=$(HANDOFF_LANE_DB) CHECK_LEF=$(HANDOFF_BAD)/smc_lane.lef CHECK_REPORT=$(HANDOFF_BAD)/smc_lane_lef.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl > $(HANDOFF_BAD)/smc_lane_lef.log 2>&1
	grep -P '^pin rx_clk\tin the database, not in the LEF\tFAIL$$' $(HANDOFF_BAD)/smc_lane_lef.txt
	perl -0pe 's/(pin\("rxq_realign"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 5)/se' \
	  $(H_LANE)/smc_lane_SS.lib > $(HANDOFF_BAD)/smc_lane_SS.lib
	! cmp -s $(H_LANE)/smc_lane_SS.lib $(HANDOFF_BAD)/smc_lane_SS.lib
	! CHECK_LIB=$(HANDOFF_BAD)/smc_lane_SS.lib CHECK_WRAPPER=$(HANDOFF_CHECK)/smc_lane_SS/smc_lane_wrapper.v \
	  CHECK_TABLE=$(HANDOFF_CHECK)/smc_lane_SS.routed.tsv CHECK_REPORT=$(HANDOFF_BAD)/smc_lane_SS.liberty.tsv \
	  CHECK_LOAD=$(HANDOFF_LOAD) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_TOLERANCE_OUT=$(HANDOFF_TOLERANCE_OUT) \
	  sta -no_init -exit flow/handoff/check_liberty.tcl > $(HANDOFF_BAD)/smc_lane_SS.liberty.log 2>&1
	grep -P '^rxq_realign\tsetup\trise\t.*\tFAIL$$' $(HANDOFF_BAD)/smc_lane_SS.liberty.tsv
	@echo "handoff-check-bad: both checks failed on their bad input, as they must"

# PIN ORDER
# The committed pin tables of both levels, from the final databases (scripts/pin_order.tcl)
.PHONY: pin-order

pin-order: $(HANDOFF_LANE_DB) $(HANDOFF_TOP_DB) $(H_LANE)/smc_lane_SS.lib
	mkdir -p $(HANDOFF_WORK)
	PIN_DB=$(HANDOFF_LANE_DB) PIN_SDC=constraints/smc_lane.func.sdc PIN_MACRO_LIBS= PIN_OUT=doc/pins_smc_lane.csv \
	  PIN_COMMAND="make pin-order" $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/pins_smc_lane.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/pins_smc_lane.log; exit 1; }
	PIN_DB=$(HANDOFF_TOP_DB) PIN_SDC=constraints/smc_top.func.sdc PIN_OUT=doc/pins_smc_top.csv \
	  PIN_MACRO_LIBS="$(H_LANE)/smc_lane_SS.lib $(HANDOFF_SRAM_LIBS)" \
	  PIN_COMMAND="make pin-order" $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/pins_smc_top.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/pins_smc_top.log; exit 1; }

# SERDES INTERFACE
# Eight SerDes lane views joined to the top's SS view, timed under the top's constraints for those ports
.PHONY: serdes-check

SERDES_LIB := views/serdes/smc_serdes_lane.lib

serdes-check: $(HANDOFF_CHECK)/serdes_SS.tsv

$(HANDOFF_CHECK)/serdes_SS.tsv: $(SERDES_LIB) $(H_TOP)/smc_top_SS.lib flow/handoff/serdes_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	SERDES_LIB=$(SERDES_LIB) SERDES_TOP_LIB=$(H_TOP)/smc_top_SS.lib SERDES_NETLIST=$(HANDOFF_CHECK)/serdes_chip.v \
	  SERDES_REPORT=$@ sta -no_init -exit flow/handoff/serdes_check.tcl > $(HANDOFF_CHECK)/serdes_SS.log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK)/serdes_SS.log; exit 1; }

# The SerDes check must fail on a SerDes view whose RX clock-to-data is 833 ps
.PHONY: serdes-check-bad

serdes-check-bad: $(SERDES_LIB) $(H_TOP)/smc_top_SS.lib
	mkdir -p $(HANDOFF_BAD)
	sed 's/cell_rise (scalar) { values ("832"); }/cell_rise (scalar) { values ("833"); }/' $(SERDES_LIB) \
	  > $(HANDOFF_BAD)/smc_serdes_lane.lib
	! cmp -s $(SERDES_LIB) $(HANDOFF_BAD)/smc_serdes_lane.lib
	! SERDES_LIB=$(HANDOFF_BAD)/smc_serdes_lane.lib SERDES_TOP_LIB=$(H_TOP)/smc_top_SS.lib \
	  SERDES_NETLIST=$(HANDOFF_BAD)/serdes_chip.v SERDES_REPORT=$(HANDOFF_BAD)/serdes_SS.tsv \
	  sta -no_init -exit flow/handoff/serdes_check.tcl > $(HANDOFF_BAD)/serdes_SS.log 2>&1
	grep -P '^0\trx\tsetup\t833.00\t.*\tFAIL$$' $(HANDOFF_BAD)/serdes_SS.tsv
	@echo "serdes-check-bad: the check failed on its bad input, as it must"
