# Libraries, views and procedures for every layout stage

source [file join [file dirname [info script]] settings.tcl]
# The steps that need the place-and-route tool's own commands
source [file join [file dirname [info script]] .. tools layout.tcl]

set build_dir $::env(FLOW_BUILD)
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "tall"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256}

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Timing views: the slow corner alone, or the corners that the stage names in flow_corners.
# The SRAMs have one view, which serves every corner.
set lib_dir $platform_dir/lib/NLDM
set corner_suffix {slow SS typical TT fast FF}
if {[info exists ::flow_corners]} {
  define_corners {*}$::flow_corners
  set corner_args {}
  foreach corner $::flow_corners {
    lappend corner_args [list $corner [dict get $corner_suffix $corner]]
  }
} else {
  set corner_args {{"" SS}}
}
foreach pair $corner_args {
  lassign $pair corner suffix
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$option $lib_dir/$master.lib
  }
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  source $::platform_dir/setRC.tcl
  read_constraints
}

# Behind the tree the port delays refer to the registers nearest the mean clock arrival, which the
# constraints choose on the wires of the moment: each stage reads them again once its own
# parasitics are in.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::dont_use_cells
  # The short revision's netlist is frozen: repairs may size, buffer and clone gates, but never
  # rebuild logic, swap pins or copy registers.
  if {$::revision eq "short"} {
    keep_netlist_logic
  }
}

# Hold repair with the delay cells freed for it alone
proc with_hold_cells {script} {
  set cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $cells
  uplevel 1 $script
  set_dont_use $cells
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Die of a DEF, {width height} in microns
proc def_die_size {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
    fail "no outline in $path"
  }
  return [list [expr {double($width) / $units}] [expr {double($height) / $units}]]
}

# Signal pins of a DEF: {name layer x y width height} each, centre and size in microns.
# The flow draws every pin in orientation N, so its shape needs no turning.
proc def_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  if {![regexp {\nPINS \d+ ;\n(.*)\nEND PINS} $text -> section]} { fail "no pins in $path" }
  set entries {}
  foreach line [split $section \n] {
    if {[regexp {^\s*- } $line]} {
      lappend entries $line
    } else {
      lset entries end "[lindex $entries end] $line"
    }
  }
  set pins {}
  foreach entry $entries {
    if {![regexp {USE SIGNAL} $entry]} { continue }
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
      fail "pin entry not understood in $path: [string range [string trim $entry] 0 80]"
    }
    lappend pins [list $name $layer [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}] \
      [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  }
  return $pins
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Every timing endpoint must be constrained; the list goes to the stage report.
proc check_endpoints {name} {
  set file $::report_dir/$name.unconstrained
  check_setup -verbose -unconstrained_endpoints > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  # An input port that drives nothing ends no path, though the timer lists it once the port
  # delays follow the clock tree.
  set count 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} { continue }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      puts "Input $name drives nothing"
      continue
    }
    incr count
  }
  if {$count > 0} {
    fail "$count unconstrained endpoints, listed in $file"
  }
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} { continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

# Area covered by a set of rectangles {x0 y0 x1 y1}, overlaps counted once
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} { continue }
      set covered [expr {$covered + $high - max($low, $top)}]
      set top $high
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Stage figures: timing at the slow corner, cell count and utilization as the plan defines it
proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set footprints {}
  set offset 0.0
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    if {![$inst isPlaced]} {
      # Unplaced macros all sit at the origin, so lay them apart to count their area.
      set x0 $offset
      set offset [expr {$offset + [$box dx] / double($dbu) + 2 * $::macro_halo}]
    }
    lappend footprints [list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] \
      [expr {$x0 + [$box dx] / double($dbu) + $::macro_halo}] [expr {$y0 + [$box dy] / double($dbu) + $::macro_halo}]]
  }
  set macro_area [union_area $footprints]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_fill [$inst getMaster]]} { continue }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  set area [std_cell_area]
  set utilization [expr {$area / ($core_area - $macro_area)}]

  set figures [dict create stage $name cells $cells macros [llength [macro_insts]] \
    std_cell_area_um2 [format %.1f $area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100 * $utilization}]] slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]]
  # Timing before placement has neither wires nor buffers on the large nets, so it is left out.
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} { set placed 1; break }
  }
  if {$placed && [llength [all_clocks]] > 0} {
    dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
    dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
  }

  set stream [open $::report_dir/$name.metrics w]
  dict for {key value} $figures {
    puts $stream "$key $value"
    puts [format "%-20s %s" $key $value]
  }
  close $stream

  if {$placed} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/$name.hold.rpt
  }
}

# A stage behind the clock tree times propagated clocks, with port budgets at the mean arrival.
proc read_routed_stage {name} {
  set ::clock_tree_built 1
  read_stage $name
}

# Negative slack stops the flow unless signoff/pending names it for this design.
proc check_slack {name} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup >= 0 && $hold >= 0} { return }
  set pending [file join [file dirname $::env(FLOW_SDC)] .. signoff pending]
  if {[file exists $pending]} {
    set stream [open $pending]
    set text [read $stream]
    close $stream
    if {[regexp -line "^$::env(FLOW_TOP):slack " $text]} {
      puts [format "Slack of %s pending: setup %.1f ps, hold %.1f ps" $name $setup $hold]
      return
    }
  }
  fail [format "%s: setup %.1f ps, hold %.1f ps" $name $setup $hold]
}

# The buffers that buffer_ports put between each signal port and the logic: the one cell on an input
# port's net, and the driver of an output port's net
proc port_buffer_insts {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} { continue }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
  }
  return [lsort -unique $names]
}
