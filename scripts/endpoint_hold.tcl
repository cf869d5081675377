# Hold slack at the fast corner of listed endpoints, as a layout session with the given corners reads it

set ::flow_corners $::env(ENDPOINT_HOLD_CORNERS)
source [file join [file dirname [info script]] .. flow load.tcl]

set ::clock_tree_built 1
read_db $::env(ENDPOINT_HOLD_DB)
# Release 1.0's stages read the constraints before any parasitics, so the port reference registers
# were chosen on a tree without wires.
set sdc_first [expr {[info exists ::env(ENDPOINT_HOLD_SDC_FIRST)] && $::env(ENDPOINT_HOLD_SDC_FIRST)}]
if {$sdc_first} { read_constraints }
source $platform_dir/setRC.tcl
if {[info exists ::env(ENDPOINT_HOLD_EXTRACT)] && $::env(ENDPOINT_HOLD_EXTRACT)} {
  extract_for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
if {!$sdc_first} { read_constraints }

# Endpoint pins, one a line
set stream [open $::env(ENDPOINT_HOLD_PINS)]
set endpoints [split [string trim [read $stream]] \n]
close $stream
set output [open $::env(ENDPOINT_HOLD_CSV) w]
puts $output "endpoint,slack_ps"
set missing 0
foreach endpoint $endpoints {
  with_output_to_variable text {
    report_checks -to [get_pins $endpoint] -path_delay min -scenes fast -format end -digits 3
  }
  if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    puts "No hold path to $endpoint"
    incr missing
    continue
  }
  puts $output "\"$endpoint\",$slack"
}
close $output
if {$missing > 0} { fail "$missing of [llength $endpoints] endpoints have no hold path" }
puts "Endpoints written: [llength $endpoints]"
