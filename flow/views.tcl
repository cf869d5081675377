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
set work_dir $views_dir/work
file mkdir $work_dir
set stream [open $::env(FLOW_SDC)]
set text [read $stream]
close $stream
set stream [open $work_dir/undriven_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $stream $line }
}
close $stream
read_sdc $work_dir/undriven_$corner.sdc
source $platform_dir/setRC.tcl

extract_for_timing
write_timing_model -corner $corner -library_name ${::env(FLOW_TOP)}_$corner $views_dir/$::env(FLOW_TOP)_$corner.lib

# Clock insertion at this corner
# The project SDC counts port budgets from the register nearest the mean arrival, with its late
# arrival for -max and its early one for -min. The hand-off SDC moves them to the clock ports by
# these figures, taken from the clock ports without a driver, as the top sees them.
set stream [open $work_dir/clock_insertion_$corner.txt w]
puts $stream "# clock, mean register arrival, early and late arrival at the reference register (ps), reference"
puts $stream "# $::env(FLOW_TOP) $revision, $corner corner"
foreach clock {core_clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$mean <= 0 || $reference eq ""} { fail "no clock insertion for $clock at $corner" }
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    fail "arrival of $clock at [get_full_name $reference] not understood: $text"
  }
  puts $stream [format "%s %.2f %.2f %.2f %s" $clock $mean $early $late [get_full_name $reference]]
}
close $stream

if {$corner eq "typical"} {
  write_spef $views_dir/$::env(FLOW_TOP).spef
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(FLOW_TOP).lef
}
