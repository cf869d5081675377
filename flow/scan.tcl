# Scan procedures: clock domains and synchronizer stages of the flops

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates to a port or a register output.
# Returns {port NAME}, {register INST} or {}.
proc trace_back {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [output_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFH|DFFL|SDFL)} $master]} { return [list register $inst] }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc clock_of {flop} {
  set source [trace_back [[$flop findITerm CLK] getNet]]
  if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
  return ""
}

# A first synchronizer stage takes its D straight from an asynchronous port or from a flop of the other clock.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set source [trace_back $net]
  switch -- [lindex $source 0] {
    port { return [expr {[lindex $source 1] in $::async_ports}] }
    register { return [expr {[clock_of [lindex $source 1]] ne $clock}] }
  }
  return 0
}
