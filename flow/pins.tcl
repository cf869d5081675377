# Pin placement: interfaces on their edges, clock and reset north, ring and test south

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]
read_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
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

# West and east pins stay within the upper part of the logic band, below the north macros.
set north_bottom [microns [$core yMax]]
foreach inst [dict get [macro_groups] north] {
  set north_bottom [expr {min($north_bottom, [microns [[$inst getBBox] yMin]])}]
}
set band_top [expr {$north_bottom - $macro_halo}]
set band_bottom [expr {$band_top - $pin_band_height}]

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

proc span {centre width} {
  return [format "%.3f-%.3f" [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
}

set west [ports {pa_* qreq_* qp_* se_*}]
set east [ports {bs_*}]
set north [ports {core_clk core_rst_n}]
set south [ports {ring_* test_mode scan_*}]

set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $band_bottom $band_top]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $band_bottom $band_top]
set_io_pin_constraint -pin_names $north -region top:[span $clock_centre $clock_entry_width]
set_io_pin_constraint -pin_names $south -region bottom:[span $ring_centre $pin_centre_span]

if {$revision eq "tall"} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
  # West, north and east pins keep their place from the north-west corner, and the south pins
  # keep theirs along the south edge, which moves up. The short revision takes them from the
  # tall one; the 1,200 MHz grade and the eco2 revision take the short revision's, in the same
  # outline, unmoved.
  set reference [expr {$revision in {g1200 eco2} ? $::env(FLOW_SLOT_DEF) : $::env(FLOW_TALL_DEF)}]
  set source_name [expr {$revision in {g1200 eco2} ? "short" : "tall"}]
  lassign [def_die_size $reference] tall_width tall_height
  set rise [expr {$tall_height - [microns [$die yMax]]}]
  if {$revision in {g1200 eco2} && $rise != 0} { fail "the outline differs from the short revision's" }
  set kept 0
  foreach pin [def_pins $reference] {
    lassign $pin name layer x y width height
    if {[lsearch -exact $south $name] < 0} {
      set y [expr {$y - $rise}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr kept
  }
  puts [format "Pins copied from the %s revision: %d, south edge raised by %.3f um" $source_name $kept $rise]
  if {$kept != [llength $west] + [llength $east] + [llength $north] + [llength $south]} {
    fail "the $source_name revision has $kept signal pins, but the edge lists name a different number"
  }
}

set placed [llength [$block getBTerms]]
if {$placed != [llength $west] + [llength $east] + [llength $north] + [llength $south]} {
  fail "$placed ports, but the edge lists name a different number"
}

write_stage 2_3_pins
report_stage 2_3_pins
