# Check of the clock slew ECO (flow/restart/clock_slew_eco.tcl), in a session of its own: the clock-pin slew
# at the typical corner on the written database and SPEF. Fails if any clock pin of a cell is over the limit.
# TOP_OUT: the ECO's database (its SPEF beside it); TOP_REPORTS: reports
set reports $::env(TOP_REPORTS)
file mkdir $reports
set slew_db $::env(TOP_OUT)
set slew_spef [file rootname $::env(TOP_OUT)].spef
source flow/restart/clock_slew_common.tcl

set nets_after [report_slews "after the ECO" $reports/6_1_slew_after.txt]
set worst [lindex [lindex $nets_after 0] 1]
if {$worst > $slew_limit} {
  error [format "clock sink slew %.1f ps at the typical corner after the ECO, over the %.0f ps limit" $worst $slew_limit]
}
