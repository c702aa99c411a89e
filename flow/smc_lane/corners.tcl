# SLOW AND FAST CORNERS
# The back-end stages repair setup at the slow corner and hold at the fast one in a single session.
# The common settings read the libraries of one corner, and OpenSTA refuses a library without a corner
# once two are defined, so their read is skipped here and both corners are read below.
define_corners slow fast

set corner slow
rename read_liberty read_liberty_with_corner
proc read_liberty {args} {}
source flow/common/settings.tcl
rename read_liberty ""
rename read_liberty_with_corner read_liberty

foreach {corner_name tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner_name $lib
    }
  }
}

# BUILD FOLDER
# The make fragment names it, so that the stages can be tried on a copy of the placed lane
if {[info exists ::env(LANE_BUILD)]} {
  set build_dir $::env(LANE_BUILD)
} else {
  set build_dir build/smc_lane
}
