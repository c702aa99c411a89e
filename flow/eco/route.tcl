# Routing and outputs of an ECO on the routed top, after global_route -start_incremental and the edits.
# The router can stop at its start with DRT-1231, a pin with no access point, on a net that was not touched.
# The wires of that pin's net are removed too and the router runs again, up to 6 times; after that, or where
# the log does not name the pin, every signal wire is removed and the router follows the global routes.
# drc_report: the router's violation report; log_name: the file that this session's output goes to.
proc route_eco_in_detail {drc_report log_name what} {
  set block [ord::get_db_block]
  set attempt 0
  set all_wires_removed 0
  while {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -save_guide_updates -verbose 1} message]} {
    incr attempt
    set log [open $log_name]
    set log_text [read $log]
    close $log
    set pin_names [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text]
    set pin_name [lindex $pin_names end]
    set iterm [expr {$pin_name eq "" ? "NULL" : [$block findITerm $pin_name]}]
    if {$all_wires_removed || ![string match *DRT-1231* $message]} {
      error "detailed routing failed after the $what: $message"
    }
    if {$attempt > 6 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      puts "$what: DRT-1231 again (attempt $attempt, pin '$pin_name'): every signal wire is removed"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set all_wires_removed 1
    } else {
      puts "$what: DRT-1231 on $pin_name (attempt $attempt): the wires of [[$iterm getNet] getName] are removed"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  if {![design_is_routed]} {
    error "the level has unrouted nets after the $what"
  }

  # The router writes its report when it ends with violations
  if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set drc_text [read $drc]
    close $drc
    if {[regexp -all {violation type} $drc_text]} {
      error "the $what left routing violations: $drc_report"
    }
  }
}

# The touched nets lose their wires and are routed again, globally along this session's routes and then in
# detail around every other wire. The top is then filled, with RVT fillers as well since release 1.2's hold
# ECO made RVT twins, and written and extracted as in its final stage. Reports are named PREFIX_*.rpt.
proc route_and_write_top {touched prefix log_name what stem} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  route_eco_in_detail ${prefix}_drc.rpt $log_name $what
  check_antennas -report_file ${prefix}_antenna.rpt

  global top_filler_cells
  source flow/smc_top/final_outputs.tcl
  lappend top_filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  fill_and_write_top $stem
}
