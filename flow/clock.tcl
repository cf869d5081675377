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

# Buffers in series ahead of one input pin, placed at its cell, or ahead of a clock gate at the
# driver of its clock net where ::clock_gate_delays_at_driver is set
proc delay_before {iterm count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set location [[$iterm getInst] getLocation]
  if {[info exists ::clock_gate_delays_at_driver] && $::clock_gate_delays_at_driver
      && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set location [[$other getInst] getLocation] }
    }
  }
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

# Brings each branch of a clock to the latest one, or to a given target, by buffers ahead of its
# head pin. A branch is {head_iterm sink_iterms ?lead_ps?}; the sinks are register or SRAM clock
# pins, and a branch with a lead aims that much ahead of the target. Later rounds keep the first
# round's target, so that a branch that overshoots is not chased.
proc level_branches {branches corner cell step {target ""}} {
  set means {}
  foreach branch $branches {
    lappend means [mean_arrival [lindex $branch 1] $corner]
  }
  if {$target eq ""} {
    set target -1e9
    foreach mean $means {
      if {$mean ne ""} { set target [expr {max($target, $mean)}] }
    }
  }
  set added 0
  foreach branch $branches mean $means {
    if {$mean eq ""} { continue }
    # A cell is added once the branch is 70% of a step short, so that none overshoots by more
    # than 30% of a step.
    set lead [expr {[llength $branch] > 2 ? [lindex $branch 2] : 0}]
    set count [expr {int(floor(($target - $lead - $mean) / $step + 0.3))}]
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

# Sinks split into groups of at most `limit` by halving along the wider side of their spread
proc split_by_place {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[iterm_centre $iterm] $iterm]
  }
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lmap p [lsort -real -index $axis $points] {lindex $p 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_by_place [lrange $sorted $half end] $limit]]
}

# A clock gate whose gated clock reaches more than `limit` registers is copied, each copy on the
# same clock and enables and placed amid its own share of the registers, so that each gated tree
# stays shallow. Returns {gate copies registers} for each gate that was copied.
proc clone_clock_gates {limit} {
  set block [ord::get_db_block]
  set report {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { continue }
    set sinks [clock_sinks $gated]
    if {[llength $sinks] <= $limit} { continue }
    foreach iterm $sinks {
      if {![is_register [[[$iterm getInst] getMaster] getName]]} {
        fail "gated clock [$gated getName] reaches [iterm_name $iterm], which is no register"
      }
    }
    set groups [split_by_place $sinks $limit]
    set copy 0
    foreach group [lrange $groups 1 end] {
      set name "[$inst getName]_copy[incr copy]"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { fail "clock gate [$inst getName] has no net on $pin" }
        [$clone findITerm $pin] connect $net
      }
      # The copy's pins join the supplies with the rest at the next connect_supplies.
      set output [odb::dbNet_create $block ${name}_gclk]
      [$clone findITerm GCLK] connect $output
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $output
      }
      set count [llength $group]
      $clone setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
      $clone setPlacementStatus PLACED
    }
    # The original moves amid the registers that it keeps.
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [lindex $groups 0] {
      lassign [iterm_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [lindex $groups 0]]
    $inst setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
    lappend report [list [$inst getName] [llength $groups] [llength $sinks]]
  }
  return $report
}

# A placed buffer moved to a place in microns, its input on another net
proc move_buffer {inst x y input} {
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  return $inst
}
