# Outline of the two-engine derivative. Release 1.4 sized it from its own synthesized area: a 1.6:1
# rectangle, long edges north and south, at the planned starting utilization, rounded up to whole
# sites and rows. The top has placed that outline, so a later synthesis keeps its 5,608 sites and
# 701 rows, and the stage reports what the new area alone would have given. The band plan of the
# derivative (flow/macros_4k60.tcl) must fit it.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source $platform_dir/setRC.tcl
read_constraints
check_endpoints 2_1_floorplan

foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} { break }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set margin [expr {round($core_margin / $row_height) * $row_height}]

# Cells, with every flop counted as the SDFH twin that replaces it after the floorplan, and the
# macros with their halos
set groups [macro_groups]
set cell_area [std_cell_area]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} { continue }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_growth [expr {$scan_growth + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
}
set cell_area [expr {$cell_area + $scan_growth}]
set macro_area 0.0
foreach inst [macro_insts] {
  lassign [master_size [$inst getMaster]] width height
  set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}

set core_area [expr {$cell_area / $core_utilization + $macro_area}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set sized_sites [expr {int(ceil($core_width / $site_width))}]
set sized_rows [expr {int(ceil($core_height / $row_height))}]
set sites 5608
set rows 701
puts [format "Sized from this synthesis: %d sites x %d rows; kept: release 1.4's %d x %d" $sized_sites $sized_rows $sites $rows]

set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set free [expr {$sites * $site_width * $rows * $row_height - $macro_area}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.0f um2 with %.0f um2 for scan, macros with halos %.0f um2, utilization %.1f%%" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}] \
  $cell_area $scan_growth $macro_area [expr {100.0 * $cell_area / $free}]]

write_stage 2_1_floorplan
report_stage 2_1_floorplan
