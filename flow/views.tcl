# Hand-off views of the final layout: a timing model for one corner (VIEW_CORNER), and at the
# typical corner also the LEF abstract and the extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# The model is written without the SDC's port drivers: with them, every arc from an input carries
# the driver's delay, which the top adds again with its own driver.
set views_dir $build_dir/views
file mkdir $views_dir
set stream [open $::env(FLOW_SDC)]
set text [read $stream]
close $stream
set stream [open $views_dir/undriven_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $stream $line }
}
close $stream
read_sdc $views_dir/undriven_$corner.sdc
source $platform_dir/setRC.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${::env(FLOW_TOP)}_$corner $views_dir/$::env(FLOW_TOP)_$corner.lib

if {$corner eq "typical"} {
  write_spef $views_dir/$::env(FLOW_TOP).spef
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(FLOW_TOP).lef
}
