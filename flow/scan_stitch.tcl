# Clock branches and scan stitching: chains 0 to 14 on the core clock, 15 on the ring clock

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_stage 3_1_global

set block [ord::get_db_block]
set scan_nets 0
set core_chains [expr {$scan_chains - 1}]
if {$scan_ring_chain != $core_chains} { fail "the ring chain must be the last one" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock branches
# Each flop's clock branch is fixed here, before the chains are stitched, and kept in the netlist
# that both revisions lay out: large clock gates are copied by position, and every register and
# clock gate of the core clock is hung on the tap buffer or gate driver of its tap. The tree
# builds from these taps, and a chain then runs through one branch after another.
set clone_report [clone_clock_gates $clock_gate_fanout]

set core_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [clock_sinks $core_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
}
set sum_y 0.0
foreach iterm $sinks {
  set sum_y [expr {$sum_y + [lindex [iterm_centre $iterm] 1]}]
}
set trunk_y [expr {$sum_y / [llength $sinks]}]

# Tap positions: one at each engine, and one for each end of the band beyond the outer engines
set engine_x [dict create]
set other_x {}
foreach iterm $sinks {
  set x [lindex [iterm_centre $iterm] 0]
  set engine [engine_of [$iterm getInst]]
  if {$engine >= 0} { dict lappend engine_x $engine $x } else { lappend other_x $x }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set taps {}
foreach engine [lsort -integer [dict keys $engine_x]] {
  lappend taps [list engine$engine [mean [dict get $engine_x $engine]]]
}
set first_x [lindex $taps 0 1]
set last_x [lindex $taps end 1]
set spacing [expr {($last_x - $first_x) / max(1, [llength $taps] - 1)}]
set west {}
set east {}
foreach x $other_x {
  if {$x < $first_x - $spacing / 2} { lappend west $x }
  if {$x > $last_x + $spacing / 2} { lappend east $x }
}
if {[llength $west] > 0} { set taps [linsert $taps 0 [list west [mean $west]]] }
if {[llength $east] > 0} { lappend taps [list east [mean $east]] }

# Registers to the tap buffer and clock gates to the gate driver of the nearest tap along the band
set tap_nets [dict create]
set gate_nets [dict create]
foreach iterm $sinks {
  set x [lindex [iterm_centre $iterm] 0]
  set best ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 1] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $tap 0]
      set best_distance $distance
      set best_x [lindex $tap 1]
    }
  }
  set gate [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
  set kind [expr {$gate ? "gatedrv" : "tap"}]
  set nets [expr {$gate ? "gate_nets" : "tap_nets"}]
  if {![dict exists [set $nets] $best]} {
    set buffer [trunk_buffer clock_${kind}_$best $clock_trunk_cell $best_x $trunk_y $core_net]
    dict set $nets $best [[$buffer findITerm Y] getNet]
  }
  $iterm disconnect
  $iterm connect [dict get [set $nets] $best]
}

# Branch of a flop: the clock gate or tap buffer that drives its clock net
proc branch_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [output_driver $net]
  if {$driver eq ""} { return [$net getName] }
  return [[$driver getInst] getName]
}

# Flops in order: branch by branch, each walked in bands of scan_snake_pitch, and the branches of
# each tap (west to east) in the same way by their centres
proc snake {points pitch} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set band [expr {int(floor($y / $pitch))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $point 2}]
}

# Tap of a branch: the tap buffer or gate driver above it, or the ring clock's port
proc tap_of {branch} {
  set inst [[ord::get_db_block] findInst $branch]
  if {$inst eq "NULL"} { return ring }
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[regexp {^clock_(tap|gatedrv)_(.+)$} [$inst getName] -> kind tap]} { return $tap }
    set pin [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [output_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq ""} { return ring }
    set inst [$driver getInst]
  }
  fail "no tap above $branch"
}

proc branch_order {flops pitch} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [branch_of $flop] $flop
  }
  set by_tap [dict create]
  dict for {branch group} $members {
    set points [lmap flop $group {list {*}[centre $flop] $flop}]
    set x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
    set y [expr {round([mean [lmap point $points {lindex $point 1}]])}]
    dict lappend by_tap [tap_of $branch] [list $x $y [snake $points $pitch]]
  }
  set tap_x [dict create ring 0]
  foreach tap $::taps {
    dict set tap_x [lindex $tap 0] [lindex $tap 1]
  }
  set order {}
  foreach tap [lsort -real -index 1 [lmap name [dict keys $by_tap] {list $name [dict get $tap_x $name]}]] {
    foreach branch [snake [dict get $by_tap [lindex $tap 0]] $pitch] {
      lappend order {*}$branch
    }
  }
  return [list $order [dict size $members]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_qn_[incr ::scan_nets]]
    $iterm connect $net
  }
  return $net
}

# Domains and first synchronizer stages
set core {}
set ring {}
set first {}
foreach flop [scan_flops] {
  set clock [clock_of $flop]
  if {$clock eq $scan_core_clock} {
    lappend core $flop
  } elseif {$clock eq $scan_ring_clock} {
    lappend ring $flop
  } else {
    fail "flop [$flop getName] is clocked from '$clock'"
  }
  if {[first_stage $flop $clock]} { dict set first [$flop getName] 1 }
}
if {[llength $core] < $core_chains || [llength $ring] == 0} { fail "too few flops for the chains" }

# Core flops in branch order, cut into chains of equal length; the ring chain in branch order too
set pitch [dbu $scan_snake_pitch]
lassign [branch_order $core $pitch] sorted core_branches
lassign [branch_order $ring $pitch] ring_order ring_branches
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * [llength $sorted] / $core_chains}]
  set to [expr {($chain + 1) * [llength $sorted] / $core_chains - 1}]
  lappend chains [lrange $sorted $from $to]
}
lappend chains $ring_order

# A chain must not end on a synchronizer's first stage, whose output may only feed the second stage.
set stream [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  if {[dict exists $first [[lindex $flops $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first [[lindex $flops $index] getName]]} {
        set moved [lindex $flops $index]
        lset flops $index [lindex $flops $last]
        lset flops $last $moved
        break
      }
    }
  }
  if {[dict exists $first [[lindex $flops end] getName]]} { fail "chain $chain ends on a first stage" }

  set previous [port_net scan_in\[$chain\]]
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $flop]
  }

  # The scan output's port buffer now takes the last flop instead of the tie.
  set out_net [port_net scan_out\[$chain\]]
  set driver [output_driver $out_net]
  if {$driver eq ""} {
    [$block findBTerm scan_out\[$chain\]] disconnect
    [$block findBTerm scan_out\[$chain\]] connect $previous
  } else {
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL"} { fail "scan_out\[$chain\] is driven by [[$driver getInst] getName], not a buffer" }
    $driver_input disconnect
    $driver_input connect $previous
  }

  set clock [expr {$chain == $scan_ring_chain ? $scan_ring_clock : $scan_core_clock}]
  set crossings 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[branch_of [lindex $flops $index]] ne [branch_of [lindex $flops $index-1]]} { incr crossings }
  }
  puts $stream "chain $chain clock $clock length [llength $flops] branch_changes $crossings first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  set chains [lreplace $chains $chain $chain $flops]
}
close $stream

# Branches, taps and gate copies, beside the chain list that the scan check reads
set stream [open $report_dir/clock_branches.txt w]
puts $stream "branches core $core_branches ring $ring_branches"
puts $stream "# tap x_um"
foreach tap $taps {
  puts $stream [format "tap %-8s %8.1f" {*}$tap]
}
puts $stream "# copy gate copies registers"
foreach gate $clone_report {
  puts $stream "copy [join $gate { }]"
}
close $stream

# Ties left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_stage 3_2_stitch
# The stitched netlist, without the taps, is where the short revision starts.
write_verilog -remove_cells $tap_cell $build_dir/3_2_stitch.v
report_stage 3_2_stitch
