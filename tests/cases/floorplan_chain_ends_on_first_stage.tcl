# The RX chain re-stitched so that it ends on the first stage of an RX-clock synchronizer
read_db $::env(CHECK_IN)
set block [ord::get_db_block]
set scan_out [$block findBTerm {scan_out[1]}]
set last_net [$scan_out getNet]

# The first stage: a synchronizer flop clocked by rx_clk, found by name and clock net
set first ""
foreach inst [$block getInsts] {
  if {[regexp {\.stage1\$} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match *rx* [$clock_net getName]] || [llength [$clock_net getBTerms]] && [[lindex [$clock_net getBTerms] 0] getName] eq "rx_clk"} {
      set first $inst
      break
    }
  }
}
if {$first eq ""} {
  error "no rx_clk synchronizer first stage with a scan input"
}

# Take it out of its place: its scan predecessor now feeds its scan successor
set before [[$first findITerm SI] getNet]
set after ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set after $iterm
  }
}
if {$after eq ""} {
  error "[$first getName] has no scan successor on its output net"
}
[$first findITerm SI] disconnect
$after disconnect
$after connect $before

# Put it at the end: the old last flop feeds it, and it drives scan_out[1]
$scan_out disconnect
[$first findITerm SI] connect $last_net
$scan_out connect [[$first findITerm QN] getNet]
puts "chain scan_in\[1\] now ends on [$first getName]"
write_db $::env(CHECK_OUT)
