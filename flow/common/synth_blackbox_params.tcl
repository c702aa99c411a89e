# Yosys step after reading the top's RTL. The lanes are instantiated with their default DESKEW_DEPTH, which
# the frontend writes out on each black-box instance; the gate-level netlist reader takes no parameters.
setparam -unset DESKEW_DEPTH t:smc_lane
