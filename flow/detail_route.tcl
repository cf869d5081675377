# Detailed route and its checks

source [file join [file dirname [info script]] settings.tcl]
set flow_corners $clock_corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
read_routed_stage 5_1_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_1_grt.guide
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# Hold into the SRAMs and along the scan chains reads a little worse on extracted wires than on
# the global routes, so timing is repaired once more on the routed layout.
extract_for_timing
read_constraints
with_hold_cells {
  repair_routed_layout $routed_hold_margin
}

# A net whose wire closes a ring is routed anew. The router's own mending left such a ring on a
# scan enable net of the two-engine derivative.
set looped [looped_nets]
if {[llength $looped] > 0} {
  puts "Rings of wire on [join $looped {, }], routed anew: [reroute_nets $looped]"
}

# Antennas, router markers and opens
check_antennas -report_file $report_dir/5_2_route_antenna.rpt
drt::check_drc -output_file $report_dir/5_2_route_check_drc.rpt
set markers 0
if {[file exists $report_dir/5_2_route_check_drc.rpt]} {
  set stream [open $report_dir/5_2_route_check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set opens [wiring_faults]
puts "Router markers $markers, wiring faults $opens"
if {$markers > 0} { fail "$markers router DRC markers, listed in $report_dir/5_2_route_check_drc.rpt" }
if {$opens > 0} { fail "$opens wiring faults after detailed routing" }

extract_for_timing
check_endpoints 5_2_route
write_stage 5_2_route
report_stage 5_2_route
