# The top's own flops form seven core-domain chains on scan bits 24 to 30 and one fabric-domain chain on
# bit 31
set core_ins {}
set core_outs {}
for {set bit 24} {$bit <= 30} {incr bit} {
  lappend core_ins scan_in\[$bit\]
  lappend core_outs scan_out\[$bit\]
}
set scan_chains [list [list clk_core $core_ins $core_outs] [list clk_fab {scan_in[31]} {scan_out[31]}]]
