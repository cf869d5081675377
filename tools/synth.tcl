# Synthesis of the flat block at the slow corner

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the first sets the units, macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
# Flops must be DFFHQN, whose SDFH twins replace them at scan insertion.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources from the design's file list
set stream [open $::env(SYNTH_FILE_LIST)]
set files [split [string trim [read $stream]] \n]
close $stream
set parameters {}
if {$::env(NUM_ENGINES) ne ""} {
  lappend parameters -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$files

# Registers keep their source names and are neither merged nor dropped, so the sign-off RTL
# comparison pairs them one to one; no register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(SYNTH_TOP)

# Instantiated clock gates stay, also those whose enable is constant.
set cells [delete_from_list [get_cells -hierarchical *] [all_registers -cells]]
set gates [get_cells -filter {ref_name =~ ICG*} $cells]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_count 10 > $::env(SYNTH_REPORTS)/timing.rpt
report_wns > $::env(SYNTH_REPORTS)/wns.rpt
write_register_record -flat $::env(SYNTH_REPORTS)/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
