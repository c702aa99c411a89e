# SETTINGS
# One corner and one mode a session, so that no view mixes the slow and the fast corner.
# A limit given in the environment can only tighten the specification's.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc limit {name specification} {
  set value [setting $name $specification]
  if {![string is double -strict $value]} {
    puts "FAIL limit $name is not a number: $value"
    exit 1
  }
  return [expr {min($value, $specification)}]
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set lane_netlist [setting FLAT_LANE_NETLIST build/signoff/smc_lane/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/smc_top/layout/final.v]
# A parasitics path may name the corner as {corner} (slow, typical, fast) or as {tag} (SS, TT, FF), as
# sign-off does
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]
set lane_spef [string map [list "{corner}" $corner "{tag}" $tag] [setting FLAT_LANE_SPEF build/signoff/smc_lane/parasitics/$tag.spef]]
set top_spef [string map [list "{corner}" $corner "{tag}" $tag] [setting FLAT_TOP_SPEF build/signoff/smc_top/parasitics/$tag.spef]]
set sdc_file [setting FLAT_SDC constraints/smc_top.$mode.sdc]
set lane_cell smc_lane
set lane_count 8

set core_insertion_limit [limit FLAT_CORE_INSERTION_PS 595]
set core_skew_limit [limit FLAT_CORE_SKEW_PS 100]
set lane_insertion_limit [limit FLAT_LANE_INSERTION_PS 350]
set lane_skew_limit [limit FLAT_LANE_SKEW_PS 80]
set gray_delay_limit [limit FLAT_GRAY_DELAY_PS 600]
set gray_spread_limit [limit FLAT_GRAY_SPREAD_PS 150]

# The first register of each two-flop synchronizer (smc_sync2), and those that carry a Gray pointer bit
set first_stage_pattern {*.stage1$*}
set gray_pattern {*gray*}

# INPUTS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_tag $tag
set cell_libs {}
# Every threshold flavour that the netlists use: the flow maps to LVT and SLVT, and the hold ECOs swap
# cells to their RVT twins
foreach vt {LVT SLVT RVT} {
  lappend cell_libs {*}[lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]]
}

# The SRAM macros have one view, which serves every corner; the SDC derates it
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

set missing 0
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc_file {*}$macro_libs] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    set missing 1
  }
}
if {[llength $cell_libs] == 0} {
  puts "FAIL missing input: no $corner_tag Liberty under $platform_dir/lib/NLDM"
  set missing 1
}
if {$missing} {
  exit 1
}

puts "FLAT TIMING corner $corner mode $mode"
puts "inputs: lane netlist $lane_netlist"
puts "        lane parasitics $lane_spef"
puts "        top netlist $top_netlist"
puts "        top parasitics $top_spef"
puts "        constraints $sdc_file"
puts "source: [setting FLAT_NOTE {not stated}]"

# DESIGN
# The kit's clock gate gives its falling CLK to GCLK arc the condition (ENA) + (!ENA * SE). OpenSTA then
# disables the default arc, so a gate held open by scan_en in shift mode passes no rising edge and its
# registers get no clock. A copy of the Liberty without that condition is read instead.
set work_dir [setting FLAT_WORK build/flat]
file mkdir $work_dir/liberty
foreach lib $cell_libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $condition $text {\1} text] == 0} {
    read_liberty $lib
    continue
  }
  set mended $work_dir/liberty/[file tail $lib]
  set channel [open $mended w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $mended
}
foreach lib $macro_libs {
  read_liberty $lib
}

# The lane's netlist comes first, so that the top links its eight instances to it
read_verilog $lane_netlist
read_verilog $top_netlist
link_design smc_top

# A cell that no Liberty describes becomes a black box and cuts every path through it, so it fails the run
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  puts "FAIL [llength $unlinked] cells have no timing view, first: [lrange $unlinked 0 4]"
  exit 1
}

set lanes {}
foreach cell [get_cells -quiet -filter "ref_name == $lane_cell" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != $lane_count} {
  puts "FAIL found [llength $lanes] instances of $lane_cell, expected $lane_count"
  exit 1
}

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# The port budgets stand against the mean clock arrival at the registers, which the SDC measures only once
# the tree is marked built; read before that, they fall back to the ideal clock edge.
set ::clock_tree_built 1
read_sdc $sdc_file
if {[array size ::clock_arrival::chosen] == 0} {
  puts "FAIL the port budgets of $sdc_file found no clock tree to refer to"
  exit 1
}

# LANE CROSSINGS
# The top's constraints see each lane as a block, so they hold no exception for the crossings inside it.
# Flat, each lane's own ones apply: between its RX and TX clocks and clk_core, the 600 ps bound with no
# hold check, as the lane's constraints set them in both modes.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach lane_clock [list sd${lane}_rx_clk sd${lane}_tx_clk] {
    set_max_delay 600 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_core]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $lane_clock]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $lane_clock]
  }
}
set_propagated_clock [all_clocks]

report_parasitic_annotation
sta::worst_slack_cmd max

# RESULTS
set rows {}
set misses 0

# A row with a limit is judged: at most the limit, or with bound "least" at least the limit
proc result_row {quantity where measured limit {bound most}} {
  global rows misses
  if {$measured eq ""} {
    set result FAIL
    set shown "none"
    incr misses
  } elseif {($bound eq "most" && $measured <= $limit) || ($bound eq "least" && $measured >= $limit)} {
    set result pass
    set shown [format %.1f $measured]
  } else {
    set result FAIL
    set shown [format %.1f $measured]
    incr misses
  }
  lappend rows [list $quantity $where $shown [format %.1f $limit] $result]
}

proc report_row {quantity where measured} {
  global rows
  lappend rows [list $quantity $where $measured "" ""]
}

# ARRIVALS
# The late arrival (ps) of a rise or fall at a pin, from the worst path that reaches it
proc late_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_at_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

proc clock_edge_ps {clock} {
  return [expr {[[sta::find_clock $clock] time rise] * 1e12}]
}

# Clock latency (ps) of every register clock pin of a clock, by pin name
proc sink_latencies {clock} {
  set edge [clock_edge_ps $clock]
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin rise]
    if {$arrival ne ""} {
      dict set latencies [get_full_name $pin] [expr {$arrival - $edge}]
    }
  }
  return $latencies
}

proc region_of {pin_name} {
  if {[regexp {^(u_lane[0-9]+)/} $pin_name -> lane]} {
    return $lane
  }
  return top
}

# CORE CLOCK
# Insertion is the late latency from the clk_core pin to each register clock pin; skew is the spread of
# those latencies across the top and the eight partitions. Any arrival at the pin itself is taken off;
# OpenSTA counts the delay of the port's driving cell after the pin, so it stays in.
set core_source [lindex [[sta::find_clock clk_core] sources] 0]
set core_start [expr {[late_arrival $core_source rise] - [clock_edge_ps clk_core]}]
report_row "core clock arrival at the pin" clk_core [format %.1f $core_start]
set core_latencies {}
dict for {pin latency} [sink_latencies clk_core] {
  dict set core_latencies $pin [expr {$latency - $core_start}]
}
set core_by_region {}
dict for {pin latency} $core_latencies {
  dict lappend core_by_region [region_of $pin] $latency
}

foreach region [concat top $lanes] {
  if {![dict exists $core_by_region $region]} {
    result_row "core clock insertion" $region "" $core_insertion_limit
    continue
  }
  set values [dict get $core_by_region $region]
  report_row "core clock sinks" $region [llength $values]
  report_row "core clock latency min" $region [format %.1f [tcl::mathfunc::min {*}$values]]
  result_row "core clock insertion" $region [tcl::mathfunc::max {*}$values] $core_insertion_limit
}

# Every register must be reached by a clock, or its latency would be left out unseen
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
  }
}
result_row "registers without a clock" all $unclocked 0

set core_values [dict values $core_latencies]
if {[llength $core_values] == 0} {
  result_row "core clock insertion" all "" $core_insertion_limit
  result_row "core clock skew" all "" $core_skew_limit
} else {
  set core_max [tcl::mathfunc::max {*}$core_values]
  set core_min [tcl::mathfunc::min {*}$core_values]
  result_row "core clock insertion" all $core_max $core_insertion_limit
  result_row "core clock skew" all [expr {$core_max - $core_min}] $core_skew_limit
}

# LANE CLOCKS
# Insertion counts from the partition's clock pin. The pin is a hierarchical pin with no timing node of its
# own, so the count starts at the top-level driver of its net (a port or a buffer), and the top's wire to
# the pin is included.
proc pin_driver {pin} {
  set pins [$pin connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set connected [$pins next]
    if {[$connected is_driver]} {
      set driver $connected
    }
  }
  $pins finish
  return $driver
}

set lane_insertion_worst {}
set lane_skew_worst {}
foreach lane $lanes {
  foreach lane_pin {rx_clk tx_clk} {
    set where "$lane/$lane_pin"
    set driver [pin_driver [get_pins $where]]
    set clock [expr {$driver eq "" ? "" : [clock_at_pin $driver]}]
    if {$clock eq ""} {
      result_row "lane clock insertion" $where "" $lane_insertion_limit
      result_row "lane clock skew" $where "" $lane_skew_limit
      continue
    }
    set start [expr {[late_arrival $driver rise] - [clock_edge_ps $clock]}]
    set values {}
    dict for {pin latency} [sink_latencies $clock] {
      if {[string match "$lane/*" $pin]} {
        lappend values [expr {$latency - $start}]
      }
    }
    if {[llength $values] == 0} {
      result_row "lane clock insertion" $where "" $lane_insertion_limit
      result_row "lane clock skew" $where "" $lane_skew_limit
      continue
    }
    set insertion [tcl::mathfunc::max {*}$values]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
    report_row "lane clock sinks" "$where ($clock)" [llength $values]
    result_row "lane clock insertion" $where $insertion $lane_insertion_limit
    result_row "lane clock skew" $where $skew $lane_skew_limit
    lappend lane_insertion_worst $insertion
    lappend lane_skew_worst $skew
  }
}
if {[llength $lane_insertion_worst] > 0} {
  result_row "lane clock insertion" worst [tcl::mathfunc::max {*}$lane_insertion_worst] $lane_insertion_limit
  result_row "lane clock skew" worst [tcl::mathfunc::max {*}$lane_skew_worst] $lane_skew_limit
}

# GRAY POINTERS
# A pointer bit is found from its synchronizer's first stage, because synthesis may merge a Gray register
# with an equal binary one (the top bit) and rename it. Each first stage must be fed by exactly one
# register. The delay runs from that register's clock pin to the first stage's D pin (the later edge); the
# spread is the difference between a pointer's latest and earliest bit at its first stages, all launched
# by the same source edge.
set pointers {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![string match $first_stage_pattern $name] || ![string match $gray_pattern $name]} {
    continue
  }
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set synchronizer [string range $name 0 [expr {[string first .stage1\$ $name] - 1}]]
  if {![regexp {^(.*)\[([0-9]+)\](.*)$} $synchronizer -> head bit tail]} {
    lassign [list $synchronizer 0 ""] head bit tail
  }
  dict lappend pointers "$head$tail" [list $bit $pin]
}

# Clock pins of the registers that feed a pin
proc source_clock_pins {data_pin} {
  set sources {}
  foreach pin [sta::get_fanin -to $data_pin -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set sources [get_full_name $pin] $pin
    }
  }
  return [dict values $sources]
}

if {[dict size $pointers] == 0} {
  result_row "gray pointer delay" "no Gray synchronizers found" "" $gray_delay_limit
}

set pointer_width 0
dict for {pointer bits} $pointers {
  set pointer_width [expr {max($pointer_width, [llength $bits])}]
}

set gray_delay_worst {}
set gray_spread_worst {}
foreach pointer [lsort -dictionary [dict keys $pointers]] {
  set delays {}
  set landings {}
  set broken [expr {[llength [dict get $pointers $pointer]] != $pointer_width}]
  foreach entry [lsort -index 0 -integer [dict get $pointers $pointer]] {
    lassign $entry bit data_pin
    set sources [source_clock_pins $data_pin]
    if {[llength $sources] != 1} {
      report_row "gray bit source registers" "$pointer bit $bit" [llength $sources]
      set broken 1
      continue
    }
    set launch [late_arrival [lindex $sources 0] rise]
    set edges [concat [late_arrival $data_pin rise] [late_arrival $data_pin fall]]
    if {$launch eq "" || [llength $edges] == 0} {
      report_row "gray bit not timed" "$pointer bit $bit" ""
      set broken 1
      continue
    }
    set landing [tcl::mathfunc::max {*}$edges]
    lappend delays [expr {$landing - $launch}]
    lappend landings $landing
  }
  if {$broken || [llength $delays] == 0} {
    result_row "gray pointer delay" "$pointer ([llength $delays] of $pointer_width bits)" "" $gray_delay_limit
    continue
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$landings] - [tcl::mathfunc::min {*}$landings]}]
  result_row "gray pointer delay" $pointer $delay $gray_delay_limit
  result_row "gray pointer spread" $pointer $spread $gray_spread_limit
  lappend gray_delay_worst $delay
  lappend gray_spread_worst $spread
}
if {[llength $gray_delay_worst] > 0} {
  result_row "gray pointer delay" "worst of [llength $gray_delay_worst]" [tcl::mathfunc::max {*}$gray_delay_worst] $gray_delay_limit
  result_row "gray pointer spread" "worst of [llength $gray_spread_worst]" [tcl::mathfunc::max {*}$gray_spread_worst] $gray_spread_limit
}

# SLACK BY CLOCK
# Setup and hold at every corner, grouped by the capturing clock; any negative slack misses
foreach check {max min} {
  set check_name [dict get {max setup min hold} $check]
  set worst {}
  set total {}
  set failing {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set clock [$path_end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $clock_name] || $slack < [dict get $worst $clock_name]} {
      dict set worst $clock_name $slack
    }
    if {$slack < 0} {
      if {![dict exists $failing $clock_name] || [dict get $failing $clock_name] < 10} {
        report_row "$check_name miss" "[get_full_name [[$path_end vertex] pin]] ($clock_name)" [format %.1f $slack]
      }
      dict incr failing $clock_name
      if {![dict exists $total $clock_name]} {
        dict set total $clock_name 0.0
      }
      dict set total $clock_name [expr {[dict get $total $clock_name] + $slack}]
    }
  }
  foreach clock_name [lsort -dictionary [dict keys $worst]] {
    set tns [expr {[dict exists $total $clock_name] ? [dict get $total $clock_name] : 0.0}]
    set count [expr {[dict exists $failing $clock_name] ? [dict get $failing $clock_name] : 0}]
    report_row "$check_name TNS (failing ends)" $clock_name "[format %.1f $tns] ($count)"
    result_row "$check_name WNS" $clock_name [dict get $worst $clock_name] 0.0 least
  }
}

# TABLE
puts ""
puts [format "%-30s %-52s %14s %8s %s" quantity where "measured ps" "limit" result]
foreach row $rows {
  puts [format "%-30s %-52s %14s %8s %s" {*}$row]
}
puts ""
if {$misses > 0} {
  puts "FLAT TIMING $corner $mode: $misses FAIL"
  exit 1
}
puts "FLAT TIMING $corner $mode: PASS"
exit 0
