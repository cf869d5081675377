# Outline from the synthesized standard-cell area

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source $platform_dir/setRC.tcl
read_constraints
check_endpoints 2_1_floorplan

# Whole rows and sites
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} { break }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set margin [expr {round($core_margin / $row_height) * $row_height}]

# Cells, and the macros with their halos
set groups [macro_groups]
set cell_area [std_cell_area]
set macro_area 0.0
foreach inst [macro_insts] {
  lassign [master_size [$inst getMaster]] width height
  set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}
lassign [band_heights $groups] north_height south_height

if {$revision eq "tall"} {
  # Every flop becomes its SDFH twin after the floorplan, so the outline counts the larger cell.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} { continue }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $scan_growth}]

  # Free area at the planned utilization, plus the macros
  set core_area [expr {$cell_area / $core_utilization + $macro_area}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]

  # The macro rows with their channels set a lower bound on the width.
  lassign [band_widths $groups] north_width south_width
  set band_width [expr {max($north_width, $south_width)}]
  if {$core_width < $band_width} {
    puts [format "Core width %.1f um from the cell area is below the %.1f um that the macro bands need; the bands set it." $core_width $band_width]
    set core_width $band_width
  }
  set core_height [expr {$core_width / $aspect_ratio}]
  set sites [expr {int(ceil($core_width / $site_width))}]
  set rows [expr {int(ceil($core_height / $row_height))}]
} elseif {$revision in {g1200 eco2}} {
  # The 1,200 MHz grade and the eco2 revision drop into the short revision's slot: the outline is
  # that revision's.
  set scan_growth 0.0
  lassign [def_die_size $::env(FLOW_SLOT_DEF)] slot_width slot_height
  set sites [expr {round(($slot_width - 2 * $margin) / $site_width)}]
  set rows [expr {round(($slot_height - 2 * $margin) / $row_height)}]
} else {
  # The short revision starts from the scan-stitched netlist. It keeps the tall revision's width
  # and north edge and gives up rows at the south edge.
  set scan_growth 0.0
  lassign [def_die_size $::env(FLOW_TALL_DEF)] tall_width tall_height
  set sites [expr {round(($tall_width - 2 * $margin) / $site_width)}]
  set rows [expr {round(($tall_height - 2 * $margin) / $row_height) - $short_rows}]
}

set logic_height [expr {$rows * $row_height - $north_height - $south_height}]
if {$logic_height < $pin_band_height} {
  fail [format "logic band of %.1f um is lower than the %.1f um pin band" $logic_height $pin_band_height]
}

set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: core %.2f x %.2f um, cells %.0f um2 with %.0f um2 for scan, macros with halos %.0f um2, bands %.1f / %.1f / %.1f um" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $cell_area $scan_growth $macro_area $north_height $logic_height $south_height]

write_stage 2_1_floorplan
report_stage 2_1_floorplan
