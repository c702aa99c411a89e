# The instance that drives a net, or "" for a net driven by a port or by nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer, an inverter or a clock gate: a cell that passes one signal on
proc passes_signal {inst} {
  set master [$inst getMaster]
  return [regexp {^(BUF|INV|ICG|HB)} [$master getName]]
}

# The signal input of such a cell: CLK for a clock gate, A for a buffer or an inverter
proc passed_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no CLK or A input"
}

# The port at the root of a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![passes_signal $driver]} {
      return ""
    }
    set net [[passed_input $driver] getNet]
  }
  return ""
}

# A plain or scan flip-flop
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# The flop that drives a net through buffers and inverters, or ""
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The flops that a net reaches through buffers and inverters at their D pins
proc load_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[load_flops [$output getNet]]
      }
    }
  }
  return $found
}

# The flop behind a port: the one that drives an output or that an input reaches first
proc port_flop {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT"} {
    set flop [source_flop $net]
  } else {
    set flop [lindex [load_flops $net] 0]
  }
  if {$flop eq ""} {
    error "port $port_name has no flop behind it"
  }
  return $flop
}

# The bits of a bus from 0 upwards
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# A net that bears an instance's name makes the SPEF reader take the net's inner nodes (NET:N) for pins of
# that instance, and drop their parasitics. Such nets get a _net suffix before the final netlist and SPEF.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr count
    }
  }
  puts "Nets renamed apart from instances of the same name: $count"
}
