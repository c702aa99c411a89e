read_db $::env(TOP_IN)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rows get M1 and M2 followpins, tied to M5 and M6 straps in the top region. The M2 rails end at the
# macros' halos, and the static drop peaked at such a rail end, 10 um from the last M5 strap under a clock
# gate's root buffer: M5 therefore runs at half the pitch of the layers above, so that no rail end lies
# more than 5.4 um from a strap. M7 straps run over the
# whole core, across the lanes' M6 supply pins and the SRAM grids. An M8 and M9 mesh above them carries
# the supply, and the M9 straps are the top's supply pins. M8 and M9 carry no signals, so their straps
# are wide and as dense as M7's: the current of a macro between two M9 straps runs along M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4

# Via arrays between M6 and M7 and between M8 and M9 are spread to the cut pitch that the rule deck
# wants; the generator's default arrays are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE PARTITIONS
# A lane's supply pins are its M6 straps, and nothing of it lies above M6. The core grid's M7 straps
# cross them, and this grid places the vias.
define_pdn_grid -name lanes -macro -cells smc_lane -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAMs' supply pins are M4 lines across the whole macro. M5 and M6 straps cover each macro, so that
# its current reaches the core grid's M7 straps through many vias rather than the few where the core
# grid's M6 straps cross it. The narrow register files get M6 every 2.16 um. Over the replay macros M6 is
# kept at 4.32 um, since the lanes' buses cross them on that layer.
foreach {grid cells m6_pitch} {register_files fakeregfile_128x64 2.16 replay fakeram7_64x256 4.32} {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.54
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# Every SRAM, lane and cell supply pin must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(TOP_OUT)
