# Global route, repair on the routed estimates, and the guides for detailed routing

source [file join [file dirname [info script]] settings.tcl]
set flow_corners $clock_corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
read_routed_stage 4_1_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -guide_file $build_dir/5_1_grt.guide
connect_supplies
check_placement

estimate_parasitics -global_routing
check_endpoints 5_1_grt
check_supplies
write_stage 5_1_grt
report_stage 5_1_grt
