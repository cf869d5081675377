# Pin placement of the two-engine derivative: interfaces on their edges, clock and reset north,
# ring and test south, each pin where release 1.4 placed it

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]
read_stage 2_2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]

# Channel centres from the macro stage
set stream [open $report_dir/channels.txt]
foreach line [split [read $stream] \n] {
  switch -- [lindex $line 0] {
    clock { set clock_centre [expr {([lindex $line 1] + [lindex $line 3]) / 2}] }
    ring { set ring_centre [expr {([lindex $line 1] + [lindex $line 2]) / 2}] }
  }
}
close $stream

# West and east pins take the pin band's height below the north band. The derivative's logic band
# is lower than the pin band, so the span reaches down beside the south band's ends, which the
# macro stage leaves open; it must stay above the south 5% of the edge.
set north_bottom [microns [$core yMax]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
}
set band_top [expr {$north_bottom - $macro_halo}]
set band_bottom [expr {$band_top - $pin_band_height}]
set edge_floor [expr {0.05 * [microns [[$block getDieArea] yMax]]}]
if {$band_bottom <= $edge_floor} {
  fail [format "the pin band reaches down to %.2f um, within the south 5%% of the edge (%.2f um)" $band_bottom $edge_floor]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} { fail "no port matches $patterns" }
  return $names
}

proc within {value centre width} {
  return [expr {$value >= $centre - $width / 2 - 1e-6 && $value <= $centre + $width / 2 + 1e-6}]
}

set west [ports {pa_* qreq_* qp_* se_*}]
set east [ports {bs_*}]
set north [ports {core_clk core_rst_n}]
set south [ports {ring_* test_mode scan_*}]

# Release 1.4 placed the pins in these regions. The top has placed that part, so every later layout
# puts each pin where release 1.4 had it (derivative/pins_4k60.csv, in the same outline), and each
# must still lie in its region.
set stream [open $::env(FLOW_PIN_TABLE)]
set kept 0
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match name,* $line]} { continue }
  lassign [split $line ,] name layer x y width height
  if {[lsearch -exact $west $name] >= 0 || [lsearch -exact $east $name] >= 0} {
    set inside [expr {$y >= $band_bottom && $y <= $band_top}]
  } elseif {[lsearch -exact $north $name] >= 0} {
    set inside [within $x $clock_centre $clock_entry_width]
  } elseif {[lsearch -exact $south $name] >= 0} {
    set inside [within $x $ring_centre $pin_centre_span]
  } else {
    fail "pin $name of the pin table is on no edge list"
  }
  if {!$inside} { fail [format "pin %s at %.3f %.3f lies outside its region" $name $x $y] }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr kept
}
close $stream
puts "Pins placed from the pin table of release 1.4: $kept"

set placed [llength [$block getBTerms]]
if {$placed != [llength $west] + [llength $east] + [llength $north] + [llength $south]} {
  fail "$placed ports, but the edge lists name a different number"
}
puts [format "Pin band %.2f to %.2f um on the west and east edges, south 5%% of the edge %.2f um" $band_bottom $band_top $edge_floor]

write_stage 2_3_pins
report_stage 2_3_pins
