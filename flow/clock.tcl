# Clock tree procedures: trunk cells, sinks and leaf nets

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer at a place in microns, its input on one net and its output on a new one
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { fail "no cell $master" }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [dbu [expr {$x - [microns [$cell getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock pins of registers, clock gates and SRAMs on a net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
  }
  return $sinks
}

proc is_register {master} {
  return [regexp {^(SDFH|DFFH|DFFL|SDFL)} $master]
}

# Nets of a clock from a net down through buffers and clock gates, with the gated ones marked
proc clock_nets_below {net {gated 0}} {
  set found [list [list $net $gated]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL"} { lappend found {*}[clock_nets_below $below 1] }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} { lappend found {*}[clock_nets_below $below $gated] }
    }
  }
  return $found
}

# Arrival of a clock pin's rising edge at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, not behind a clock gate
proc register_pins_below {net} {
  set pins {}
  foreach pair [clock_nets_below $net] {
    lassign $pair below gated
    if {$gated} { continue }
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [is_register [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms corner} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [clock_arrival [get_pins [iterm_name $iterm]] $corner]
    if {$time eq ""} { continue }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

# Buffers in series ahead of one input pin, placed at its cell
proc delay_before {iterm count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set location [[$iterm getInst] getLocation]
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_[incr ::clock_delays]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [$iterm getNet]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
  }
}

# Brings each branch of a clock to the latest one by buffers ahead of its head pin. A branch is
# {head_iterm sink_iterms}; the sinks are register clock pins.
proc level_branches {branches corner cell step} {
  set means {}
  foreach branch $branches {
    lappend means [mean_arrival [lindex $branch 1] $corner]
  }
  set target -1e9
  foreach mean $means {
    if {$mean ne ""} { set target [expr {max($target, $mean)}] }
  }
  set added 0
  foreach branch $branches mean $means {
    if {$mean eq ""} { continue }
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count > 0} {
      delay_before [lindex $branch 0] $count $cell
      incr added $count
    }
  }
  return [list $target $added]
}

# Clock gates reached from a net through buffers alone
proc gates_below {net} {
  set gates {}
  foreach pair [clock_nets_below $net] {
    lassign $pair below gated
    if {$gated} { continue }
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $gates
}
