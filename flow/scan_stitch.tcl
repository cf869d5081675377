# Scan stitching by location: chains 0 to 14 on the core clock, 15 on the ring clock

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 3_1_global

set block [ord::get_db_block]
set scan_nets 0
set core_chains [expr {$scan_chains - 1}]
if {$scan_ring_chain != $core_chains} { fail "the ring chain must be the last one" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# A stripe of the die is walked up its west half and down its east half, so a chain starts and ends at the south edge.
proc order_stripe {flops} {
  set points {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend points [list $x $y $flop]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set up [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $up $down] {
    lappend order [lindex $point 2]
  }
  return $order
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

# Core flops in stripes of equal count from west to east
set sorted {}
foreach flop $core {
  lappend sorted [list [lindex [centre $flop] 0] $flop]
}
set sorted [lsort -integer -index 0 $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * [llength $sorted] / $core_chains}]
  set to [expr {($chain + 1) * [llength $sorted] / $core_chains - 1}]
  set stripe {}
  foreach pair [lrange $sorted $from $to] {
    lappend stripe [lindex $pair 1]
  }
  lappend chains [order_stripe $stripe]
}
lappend chains [order_stripe $ring]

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
  puts $stream "chain $chain clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  set chains [lreplace $chains $chain $chain $flops]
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
