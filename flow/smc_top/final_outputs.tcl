# Fill, final outputs and parasitics of the routed top, for its final stage (flow/smc_top/finish.tcl) and
# for an ECO that moves cells or wires (flow/restart/clock_slew_eco.tcl).
source flow/common/netlist_query.tcl

# Plain fillers of both threshold voltages, so that a gap next to an SLVT cell continues its implant
set top_filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Fills the rows, joins the supplies, and writes STEM.odb, .def, .v, .lef and .spef
proc fill_and_write_top {stem} {
  global top_filler_cells
  # FILL
  filler_placement $top_filler_cells
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS

  # NET NAMES
  rename_nets_named_as_instances

  # FINAL DATABASE, DEF AND NETLIST
  # Written before extraction, which drops the router's patches
  write_db $stem.odb
  write_def $stem.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $top_filler_cells] $stem.v
  write_abstract_lef -bloat_occupied_layers $stem.lef

  # PARASITICS
  # The kit has one set of extraction rules, so one SPEF serves every corner. M8 and M9 carry no signal,
  # but the kit gives them no resistance, so they get the extraction rules' values for the supply reports.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $stem.spef
}
