# Fill, final checks, netlist, DEF and GDS

source [file join [file dirname [info script]] settings.tcl]
set flow_corners $clock_corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
read_routed_stage 5_2_route

filler_placement $filler_cells
connect_supplies
check_placement
check_supplies

extract_for_timing
read_constraints
check_endpoints 6_final
write_stage 6_final
write_verilog $build_dir/6_final.v
report_stage 6_final

# GDS of the cells; the SRAMs have no layout in the kit and stay empty.
set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*.gds]]
write_layout_gds $gds_files $gds_allow_empty $build_dir/6_final.gds

check_slack 6_final
