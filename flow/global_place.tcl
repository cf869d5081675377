# Global placement

source [file join [file dirname [info script]] load.tcl]
# The short revision's netlist is scan-stitched already.
read_stage [expr {$revision eq "short" ? "2_5_pdn" : "2_6_scan"}]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -timing_driven

estimate_parasitics -placement
write_stage 3_1_global
report_stage 3_1_global
