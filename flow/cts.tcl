# Clock trees: core_clk trunk and taps, leaves by the tree builder, ring_clk, then repair on propagated clocks

source [file join [file dirname [info script]] settings.tcl]
set flow_corners $clock_corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set core_net [[$block findBTerm core_clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# They are taken off here and hung on the register tree's leaves once it is built.
set sram_clock_pins {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $core_net} { fail "SRAM [$inst getName] is not on core_clk" }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# Clock gates to the tree's Vt
# The gates come from synthesis as the RVT cell that the RTL names, which takes over 300 ps from
# CLK to GCLK at the slow corner. The cell of the same drive in another Vt has the same footprint.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG.*)_ASAP7_75t_R$} $master -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_gate_vt]
  }
}

set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Taps from the stitched netlist
# Gate copies and each register's and clock gate's tap were fixed before the chains were stitched
# (the tap buffer clock_tap_NAME for registers, the gate driver clock_gatedrv_NAME for clock gates),
# so that this tree keeps every chain's branches. A tap stands at the mean x of what it drives.
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [clock_sinks $gated]] > $clock_gate_fanout} {
    fail "clock gate [$inst getName] drives more than $clock_gate_fanout registers; its copies belong in the stitched netlist"
  }
}
set tap_buffers [dict create]
set gate_drivers [dict create]
set tap_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  if {[regexp {^clock_(tap|gatedrv)_(.+)$} [$inst getName] -> kind name]} {
    dict set [expr {$kind eq "tap" ? "tap_buffers" : "gate_drivers"}] $name $inst
    $inst setDoNotTouch 0
    dict lappend tap_sinks $name {*}[clock_sinks [[$inst findITerm Y] getNet]]
  } else {
    fail "[iterm_name $iterm] hangs on core_clk itself, not on a tap of the stitched netlist"
  }
}
if {[dict size $tap_buffers] == 0} { fail "the netlist has no tap buffers" }
set sinks [concat {*}[dict values $tap_sinks]]
set sum_y 0.0
foreach iterm $sinks {
  set sum_y [expr {$sum_y + [lindex [iterm_centre $iterm] 1]}]
}
set trunk_y [expr {$sum_y / [llength $sinks]}]
# The nearest x to X, inside the core, that lies CLEARANCE away from the halo of every macro whose
# halo spans the rows within 3 um of Y
proc clear_of_macros {x y clearance} {
  set core [[ord::get_db_block] getCoreArea]
  set low [expr {[microns [$core xMin]] + $clearance}]
  set high [expr {[microns [$core xMax]] - $clearance}]
  set spans {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {[microns [$box yMin]] - $::macro_halo > $y + 3.0 || [microns [$box yMax]] + $::macro_halo < $y - 3.0} { continue }
    lappend spans [list [expr {[microns [$box xMin]] - $::macro_halo - $clearance}] \
      [expr {[microns [$box xMax]] + $::macro_halo + $clearance}]]
  }
  for {set round 0} {$round < [llength $spans] + 1} {incr round} {
    set inside ""
    foreach span $spans {
      lassign $span west east
      if {$x > $west && $x < $east} { set inside $span; break }
    }
    if {$inside eq ""} { return $x }
    lassign $inside west east
    set x [expr {($x - $west <= $east - $x && $west >= $low) || $east > $high ? $west : $east}]
  }
  # Spans of neighbouring macros can overlap, and the walk above then swings between them. Merge
  # the overlapping spans and take the nearer clear edge of the one that holds the tap.
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span west east
    if {[llength $merged] && $west <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $east)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span west east
    if {$x > $west && $x < $east} {
      if {$west >= $low && ($x - $west <= $east - $x || $east > $high)} { return $west }
      if {$east <= $high} { return $east }
    }
  }
  fail "no place for a tap near x $x clear of the macros"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set taps {}
dict for {name members} $tap_sinks {
  lappend taps [list $name [mean [lmap iterm $members {lindex [iterm_centre $iterm] 0}]]]
}
if {$revision in {g1200 4k60 eco2}} {
  set taps [lmap tap $taps {
    lassign $tap name x
    set moved [clear_of_macros $x $trunk_y $grade_clock_tap_clearance]
    if {$moved != $x} { puts [format "Tap %s moved from x %.2f to %.2f, clear of the macro halos" $name $x $moved] }
    list $name $moved
  }]
}
set taps [lsort -real -index 1 $taps]

# Trunk
# Every tap is the same two buffers from the root at the foot of the centre channel, a driver at the
# centre and the tap buffer at the end of its own wire, so the taps differ only by their wire. Each tap has one buffer for its registers, and its clock gates are
# driven in small groups by buffers of their own, so that the gates sit at the top of the tap and the
# tree under each gate can stand level with the register tree beside it.
# The root stands beside the pin, so that the port's driver sees a short wire and the root drives
# the run down the centre gap (with the root at the gap's foot, the port took 37 ps and a 78 ps edge).
set root [trunk_buffer clock_trunk_root $clock_root_cell $pin_x [expr {[microns [[$block getCoreArea] yMax]] - 2.0}] $core_net]
set root_net [[$root findITerm Y] getNet]
set trunk_nets [list core_clk [$root_net getName]]
set tap_nets [dict create]
set driver_nets [dict create]
set gate_nets [dict create]
set offset 0
foreach tap $taps {
  lassign $tap name x
  set driver [trunk_buffer clock_trunk_$name $clock_root_cell [expr {$pin_x + $offset}] $trunk_y $root_net]
  set offset [expr {$offset + $clock_tap_gap}]
  set driver_net [[$driver findITerm Y] getNet]
  lappend trunk_nets [$driver_net getName]
  dict set driver_nets $name $driver_net
  if {![dict exists $tap_buffers $name]} { fail "tap $name has clock gates but no tap buffer" }
  set buffer [move_buffer [dict get $tap_buffers $name] $x $trunk_y $driver_net]
  dict set tap_nets $name [[$buffer findITerm Y] getNet]

  # Each tap's gate driver stands beside its tap buffer, so that the driver's long wire from the
  # centre ends in one place. The tap's clock gates hang on the gate driver's net, on which the tree
  # builder builds a tree of its own, like the tap net's. (Buffers for groups of gates, hung straight
  # on the driver's wire, left a 141 ps edge at its far end; a gate driver with 24 such buffers
  # spread over the engine, 323 ps.)
  if {[dict exists $gate_drivers $name]} {
    set gate_driver [move_buffer [dict get $gate_drivers $name] [expr {$x + $clock_tap_gap}] $trunk_y $driver_net]
    dict lappend gate_nets $name [[$gate_driver findITerm Y] getNet]
  }
}

# Ring clock: registers and clock gates on buffers of their own at the ring registers
set ring_sinks [clock_sinks $ring_net]
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_sinks {
  lassign [iterm_centre $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set ring_x [expr {$sum_x / [llength $ring_sinks]}]
set ring_y [expr {$sum_y / [llength $ring_sinks]}]
set ring_root [trunk_buffer clock_ring_root $clock_trunk_cell $ring_x $ring_y $ring_net]
set ring_gates [trunk_buffer clock_ring_gates $clock_trunk_cell [expr {$ring_x + $clock_tap_gap}] $ring_y $ring_net]
foreach iterm $ring_sinks {
  set gate [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
  $iterm disconnect
  $iterm connect [[[expr {$gate ? $ring_gates : $ring_root}] findITerm Y] getNet]
}
dict set tap_nets ring [[$ring_root findITerm Y] getNet]
dict set gate_nets ring [list [[$ring_gates findITerm Y] getNet]]

# Trunk wiring: double width and spacing on M6 and M7
set ndr_layers [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
route_nets_on_layers $clock_trunk_layers [get_nets $trunk_nets]
detailed_placement
set trunk_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|gatedrv|gates|ring|sram)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_insts [$inst getName]
  }
}

# Leaves on every tap net and every gated net, the ring clock's included
set tree_nets {}
set gate_report {}
dict for {name net} $tap_nets {
  lappend tree_nets [$net getName]
}
dict for {name nets} $gate_nets {
  foreach net $nets {
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set gated [[$inst findITerm GCLK] getNet]
      foreach pair [clock_nets_below $gated] {
        lappend tree_nets [[lindex $pair 0] getName]
      }
      lappend gate_report [list $name [$net getName] [$inst getName] [llength [$gated getITerms]]]
    }
  }
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew -apply_ndr none

# SRAM clock pins on the register tree
# Each SRAM clock pin gets a branch of its own from the driver net of the nearest tap (above the
# tap buffer and its delay cells, which would otherwise count twice): a buffer at the tap, the wire
# to the SRAM, and a strong buffer beside the SRAM's clock pin (25 fF). That lands it
# early; the levelling below brings it to the registers' arrival with delay cells at the tap.
# (Hung one level above the nearest leaf, the far north banks came 48 ps after the registers' mean;
# with the delay cells beside the SRAM, legalization spread them along the channel and the branch
# overshot by 100 ps; driven from the tap alone, the SRAM pin's edge took 177 ps.)
set tap_leads [expr {$revision in {short g1200 eco2} ? $short_clock_tap_leads : {}}]
set clock_gate_delays_at_driver [expr {$revision in {short g1200 4k60 eco2} && $short_clock_gate_delays_at_driver}]
proc tap_lead {name} {
  return [expr {[dict exists $::tap_leads $name] ? [dict get $::tap_leads $name] : 0}]
}

set sram_report {}
set sram_buffers 0
set sram_branches {}
foreach iterm $sram_clock_pins {
  lassign [iterm_centre $iterm] x y
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 1] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $tap 0]
      set best_distance $distance
    }
  }
  set tap_x [lindex [lsearch -inline -index 0 $taps $best] 1]
  set buffer [trunk_buffer clock_sram_[incr sram_buffers] $clock_sram_cell $tap_x $trunk_y [dict get $driver_nets $best]]
  set pin_buffer [trunk_buffer clock_sram_${sram_buffers}_pin $clock_sram_pin_cell $x $y [[$buffer findITerm Y] getNet]]
  $iterm connect [[$pin_buffer findITerm Y] getNet]
  lappend sram_branches [list [$buffer findITerm A] [list $iterm] [tap_lead $best]]
  lappend sram_report [list [[$iterm getInst] getName] [[dict get $driver_nets $best] getName] [format %.1f [expr {abs([lindex [lsearch -inline -index 0 $taps $best] 1] - $x) + abs($trunk_y - $y)}]]]
}

# Branches levelled
# Each tap's register tree and each gated tree is brought to the latest of its clock by delay
# buffers ahead of its head, the tap buffer or the clock gate. The tree builder balances each net
# it builds but not the nets against each other.
set clock_delays 0
proc clock_branches {tap_nets gate_nets names} {
  set branches {}
  foreach name $names {
    set lead [tap_lead $name]
    set tap [dict get $tap_nets $name]
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lappend branches [list [$driver findITerm A] [register_pins_below $tap] $lead]
    foreach gate [concat {*}[lmap net [dict get $gate_nets $name] {gates_below $net}]] {
      lappend branches [list [$gate findITerm CLK] [register_pins_below [[$gate findITerm GCLK] getNet]] $lead]
    }
  }
  return $branches
}
set core_names [lsearch -all -inline -not -exact [dict keys $tap_nets] ring]
set level_report {}
set core_target ""
set ring_target ""
for {set round 1} {$round <= $clock_level_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [level_branches [concat [clock_branches $tap_nets $gate_nets $core_names] $sram_branches] slow $clock_delay_cell $clock_delay_step $core_target] core_target core_added
  lassign [level_branches [clock_branches $tap_nets $gate_nets ring] slow $clock_delay_cell $clock_delay_step $ring_target] ring_target ring_added
  lappend level_report [list $round [format %.1f $core_target] $core_added [format %.1f $ring_target] $ring_added]
  puts "Levelling round $round: core_clk $core_target ps, $core_added buffers; ring_clk $ring_target ps, $ring_added buffers"
  detailed_placement
  if {$core_added + $ring_added == 0} { break }
}

# In the 1,200 MHz grade a delay cell that drives a clock gate from more than 40 um away is a BUFx4.
# The first layout of ECO 2's RTL had a BUFx2 48.6 um from a staging buffer's gate, whose clock pin
# then saw a 60.6 ps edge at TT, over the 60 ps bar. The stronger cell lands that branch a few ps
# earlier, well inside the skew limit.
if {$revision eq "g1200"} {
  set far_gate_distance 40.0
  set far_gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {![regexp {^clock_delay_} [$inst getName]]} { continue }
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { continue }
      lassign [[$iterm getInst] getLocation] gate_x gate_y
      set distance [expr {[microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]}]
      if {$distance > $far_gate_distance} {
        puts [format "%s drives %s from %.1f um: now %s" [$inst getName] [[$iterm getInst] getName] $distance \
          [$far_gate_master getName]]
        $inst swapMaster $far_gate_master
      }
    }
  }
  detailed_placement
}

foreach inst [$block getInsts] {
  if {[regexp {^clock_(delay|sram)_} [$inst getName]]} { lappend trunk_insts [$inst getName] }
}
set_dont_touch [get_cells $trunk_insts]
set_dont_touch [get_nets $trunk_nets]

# Tap, gate and SRAM lists
set stream [open $report_dir/clock_taps.txt w]
puts $stream "# tap x_um y_um sinks"
foreach tap $taps {
  lassign $tap name x
  puts $stream [format "tap %-8s %8.1f %8.1f %6d" $name $x $trunk_y [llength [[dict get $tap_nets $name] getITerms]]]
}
puts $stream "# gate tap gate_net instance registers"
foreach gate $gate_report {
  puts $stream "gate [join $gate { }]"
}
puts $stream "# level round core_target_ps core_buffers ring_target_ps ring_buffers"
foreach round $level_report {
  puts $stream "level [join $round { }]"
}
puts $stream "# sram instance driver_net distance_um"
foreach sram $sram_report {
  puts $stream "sram [join $sram { }]"
}
close $stream

# Timing on the built tree
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1 > $report_dir/4_1_cts.skew_built.rpt
repair_timing -setup
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
connect_supplies
check_placement

estimate_parasitics -placement
check_endpoints 4_1_cts
check_supplies
report_clock_skew -digits 1 > $report_dir/4_1_cts.skew.rpt
write_stage 4_1_cts
report_stage 4_1_cts
