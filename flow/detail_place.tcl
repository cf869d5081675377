# Electrical repair, setup repair and legal placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
# The short revision starts from the tall one's stitched chains; the derivative's spare cells go in
# after its own chains are stitched.
read_stage [expr {$revision eq "short" ? "3_1_global" : ($revision eq "4k60" ? "3_2_spares" : "3_2_stitch")}]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Every signal port keeps its buffer: setup repair had removed the one on qreq_valid, and the
# sign-off command fails a port that meets logic with no buffer.
set port_buffers [port_buffer_insts]
puts "Port buffers kept: [llength $port_buffers]"
set_dont_touch [get_cells $port_buffers]
repair_design
if {$setup_repair} {
  repair_timing -setup
}
detailed_placement
connect_supplies
check_placement

estimate_parasitics -placement
check_endpoints 3_3_place
check_supplies
write_stage 3_3_place
write_verilog $build_dir/3_3_place.v
report_stage 3_3_place

# The same layout timed in the function mode alone
set ::env(FLOW_MODE) func
read_sdc $::env(FLOW_SDC)
report_stage 3_3_place_func
