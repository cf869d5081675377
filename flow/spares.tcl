# Spare cells for metal-only fixes, in clusters on a grid over the core

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_stage 3_2_stitch

# Cells of one cluster: kind, cell, count. The kit has no MUX2, so an AO22 with a spare inverter on
# its select stands in for one.
set spare_mix {
  inv   INVx1_ASAP7_75t_L   3
  inv   INVx2_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L  2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_flops [expr {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS) eq "1"}]
# A register in the corner of a grid cell lies half the cell's diagonal from its cluster, 23 um at
# a 34 um pitch, which leaves some of the 30 um reach for clusters moved out of the macros.
set spare_pitch 34.0
set spare_reach 30.0
# A moved grid point that lands this close to another cluster joins it.
set spare_merge 5.0
# Five rows keep a cluster under 2 um wide, flop included, so that it still fits the 2.3 um of
# rows that the halos leave in the narrow gaps of the south band.
set spare_rows 5
set spare_share 0.01

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Places a cluster may not take: macros with their halos, and the pin channels
set blocked {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}] "macro [$inst getName]"]
}
set channel_file $report_dir/channels.txt
if {![file exists $channel_file]} { fail "no channel list $channel_file from the macro stage" }
set stream [open $channel_file]
set channel_count 0
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} { continue }
  if {[regexp {^pins\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+width} $line -> x0 y0 x1 y1]} {
    lappend blocked [list $x0 $y0 $x1 $y1 "pin channel at x [format %.1f $x0]"]
    incr channel_count
  } elseif {![regexp {^(clock\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+width|ring\s+[-0-9.]+\s+[-0-9.]+\s*$)} $line]} {
    fail "line of $channel_file not understood: $line"
  }
}
close $stream
if {$channel_count == 0} { fail "$channel_file lists no pin channel" }

# Cluster footprint: the cells packed into spare_rows rows, as narrow as they go
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set cluster_cells {}
foreach {kind cell count} $spare_mix {
  for {set index 1} {$index <= $count} {incr index} {
    lappend cluster_cells [list $kind $cell]
  }
}
if {$spare_flops} {
  lappend cluster_cells [list dff $spare_flop]
}
lappend cluster_cells [list tielo $spare_tie]
set total_width 0
foreach entry $cluster_cells {
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} { fail "no cell [lindex $entry 1] in the kit" }
  incr total_width [$master getWidth]
}
set row_width [expr {int(ceil(double($total_width) / $spare_rows / $site_width)) * $site_width}]
while 1 {
  set layout {}
  set row 0
  set offset 0
  set widest 0
  foreach entry $cluster_cells {
    set width [[$db findMaster [lindex $entry 1]] getWidth]
    if {$offset > 0 && $offset + $width > $row_width} {
      incr row
      set offset 0
    }
    lappend layout [list {*}$entry $offset $row]
    incr offset $width
    set widest [expr {max($widest, $offset)}]
  }
  if {$row < $spare_rows} { break }
  incr row_width $site_width
}
set half_width [expr {[microns $widest] / 2 + [microns $site_width]}]
set half_height [expr {[microns [expr {$spare_rows * $row_height}]] / 2}]

proc is_free {x y} {
  if {$x - $::half_width < $::core_x0 || $x + $::half_width > $::core_x1
      || $y - $::half_height < $::core_y0 || $y + $::half_height > $::core_y1} {
    return 0
  }
  foreach area $::blocked {
    lassign $area x0 y0 x1 y1
    if {$x + $::half_width > $x0 && $x - $::half_width < $x1 && $y + $::half_height > $y0 && $y - $::half_height < $y1} {
      return 0
    }
  }
  return 1
}

proc blocker {x y} {
  foreach area $::blocked {
    lassign $area x0 y0 x1 y1 what
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $what }
  }
  return "core edge"
}

# The nearest free place lies on an edge of a blocked area, or where two such edges cross, so only
# those points are tried, nearest first.
proc nearest_free {x y} {
  if {[is_free $x $y]} { return [list $x $y] }
  set step [microns $::site_width]
  set xs [list $x [expr {$::core_x0 + $::half_width}] [expr {$::core_x1 - $::half_width}]]
  set ys [list $y [expr {$::core_y0 + $::half_height}] [expr {$::core_y1 - $::half_height}]]
  foreach area $::blocked {
    lassign $area x0 y0 x1 y1
    lappend xs [expr {$x0 - $::half_width - $step}] [expr {$x1 + $::half_width + $step}]
    lappend ys [expr {$y0 - $::half_height - $step}] [expr {$y1 + $::half_height + $step}]
  }
  set candidates {}
  foreach cx $xs {
    foreach cy $ys {
      lappend candidates [list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    if {[is_free $cx $cy]} { return [list $cx $cy] }
  }
  fail [format "no free place for a spare cluster near (%.1f, %.1f)" $x $y]
}

# Grid points, moved clear of macros and pin channels
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set clusters {}
set moves {}
set merged 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    lassign [nearest_free $grid_x $grid_y] x y
    set near ""
    foreach cluster $clusters {
      if {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y) < $spare_merge} { set near [lindex $cluster 0]; break }
    }
    set name [format spare_c%02d [llength $clusters]]
    if {$x != $grid_x || $y != $grid_y} {
      set what [blocker $grid_x $grid_y]
      set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
      if {$near ne ""} {
        incr merged
        lappend moves [format "Grid point (%.1f, %.1f) in %s joins %s at (%.1f, %.1f)" $grid_x $grid_y $what $near $x $y]
        continue
      }
      lappend moves [format "Cluster %s moved %.1f um from (%.1f, %.1f) in %s to (%.1f, %.1f)" $name $distance $grid_x $grid_y $what $x $y]
    }
    lappend clusters [list $name $x $y $grid_x $grid_y]
  }
}

# Registers still out of reach of the grid, such as those that global placement put deep in a
# south pin channel, get a cluster of their own beside them. Such a cluster may stand in a pin
# channel, though never in a macro or its halo. The aim leaves room for legalization's moves.
set coverage_aim [expr {$spare_reach - 4.0}]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] {*}[inst_centre $inst]]
  }
}
set grid_blocked $blocked
set blocked [lsearch -all -inline -glob -index 4 $grid_blocked {macro *}]
for {set round 0} {$round < 20} {incr round} {
  set far ""
  set far_reach 0.0
  foreach register $registers {
    lassign $register name rx ry
    set reach 1e9
    foreach cluster $clusters {
      set reach [expr {min($reach, hypot([lindex $cluster 1] - $rx, [lindex $cluster 2] - $ry))}]
    }
    if {$reach > $far_reach} { set far_reach $reach; set far $register }
  }
  if {$far_reach <= $coverage_aim} { break }
  lassign $far register_name rx ry
  lassign [nearest_free $rx $ry] x y
  set name [format spare_c%02d [llength $clusters]]
  lappend moves [format "Cluster %s added at (%.1f, %.1f) for %s, %.1f um from the grid's clusters" $name $x $y $register_name $far_reach]
  lappend clusters [list $name $x $y $rx $ry]
}
set blocked $grid_blocked
if {$far_reach > $coverage_aim} { fail [format "a register lies %.1f um from every spare cluster" $far_reach] }

# Nearest clock tap of the stitched netlist, for the spare flops
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [list [lindex [inst_centre $inst] 0] [[$inst findITerm Y] getNet]]
  }
}
if {$spare_flops && [llength $taps] == 0} { fail "the stitched netlist has no clock tap for the spare flops" }

# Cells of each cluster
# Every spare input goes to the cluster's tie cell and every output stays open. Connections are
# made before the cells are marked, since a dont-touch cell or net refuses new connections.
set kept {}
set tie_nets {}
set counts [dict create]
set spare_area 0.0
set tie_area 0.0
foreach cluster $clusters {
  lassign $cluster name x y
  set tie_net [odb::dbNet_create $block ${name}_lo]
  lappend tie_nets $tie_net
  set left [expr {[$core xMin] + int(round(([dbu [expr {$x - [microns $widest] / 2}]] - [$core xMin]) / double($site_width))) * $site_width}]
  set bottom [expr {[$core yMin] + int(round(([dbu [expr {$y - $half_height}]] - [$core yMin]) / double($row_height))) * $row_height}]
  set index [dict create]
  foreach entry $layout {
    lassign $entry kind cell offset row
    set master [$db findMaster $cell]
    if {$kind eq "tielo"} {
      set inst_name ${name}_tielo
    } else {
      dict incr index $kind
      set inst_name ${name}_${kind}_[dict get $index $kind]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    set row_y [expr {$bottom + $row * $row_height}]
    $inst setOrient [expr {[dict exists $row_orient $row_y] ? [dict get $row_orient $row_y] : "R0"}]
    $inst setLocation [expr {$left + $offset}] $row_y
    $inst setPlacementStatus PLACED
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
      set tie_area [expr {$tie_area + $area}]
      lappend kept $inst
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
      if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
        set best ""
        foreach tap $taps {
          if {$best eq "" || abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} { set best $tap }
        }
        [$inst findITerm CLK] connect [lindex $best 1]
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    dict incr counts $cell
    set spare_area [expr {$spare_area + $area}]
    # The tree builder hangs every sink of a tap net on its own leaf buffers, which a dont-touch
    # cell refuses, so the spare flops are left unmarked.
    if {$kind ne "dff"} { lappend kept $inst }
  }
}

connect_supplies
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Reach of the clusters from every register and clock gate, by unit
set unit_worst [dict create]
set beyond 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [string match spare_* $name]} { continue }
  lassign [inst_centre $inst] rx ry
  set reach 1e9
  foreach cluster $clusters {
    set reach [expr {min($reach, hypot([lindex $cluster 1] - $rx, [lindex $cluster 2] - $ry))}]
  }
  set engine [engine_of $inst]
  if {$engine >= 0} {
    set unit "engine $engine"
  } elseif {[regexp {^(u_reg_file|u_se_demux)\.} $name -> unit]} {
    set unit [string range $unit 2 end]
  } else {
    set unit shared
  }
  if {![dict exists $unit_worst $unit] || $reach > [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $reach $name]
  }
  if {$reach > $spare_reach} { incr beyond }
}
foreach unit {reg_file se_demux shared} {
  if {![dict exists $unit_worst $unit]} { fail "no register of $unit found" }
}

# Spares against the synthesized cell count
set stream [open $::env(FLOW_NETLIST)]
set synthesized [regexp -all -line {^\s+[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} [read $stream]]
close $stream
set spare_count [tcl::mathop::+ {*}[dict values $counts]]
set needed [expr {int(ceil($spare_share * $synthesized))}]

# Stage log and report
set stream [open $report_dir/spares.txt w]
set lines {}
lappend lines [format "Spare clusters: %d from a %d x %d grid (%.1f x %.1f um), %d grid points joined a nearby cluster" \
  [llength $clusters] $columns $grid_rows $pitch_x $pitch_y $merged]
lappend lines [format "Spare cells: %d in %d clusters, %.1f um2, against %d synthesized cells (at least %d); %d tie cells, %.1f um2" \
  $spare_count [llength $clusters] $spare_area $synthesized $needed [llength $tie_nets] $tie_area]
dict for {cell count} $counts {
  lappend lines [format "  %-22s %4d" $cell $count]
}
lappend lines {*}$moves
dict for {unit worst} [lsort -stride 2 -index 0 $unit_worst] {
  lappend lines [format "Farthest register of %-9s %5.1f um from a cluster (%s)" $unit {*}$worst]
}
lappend lines "Registers beyond $spare_reach um of a cluster before legalization: $beyond"
foreach cluster $clusters {
  lappend lines [format "cluster %s at %.2f %.2f grid %.2f %.2f" {*}$cluster]
}
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
if {$spare_count < $needed} {
  fail "$spare_count spare cells are fewer than [expr {100 * $spare_share}]% of the $synthesized synthesized cells"
}

write_stage 3_2_spares
report_stage 3_2_spares
