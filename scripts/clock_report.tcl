# Clock insertion, skew and slew at one corner, from a saved stage

set corner $::env(CLOCK_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow bands.tcl]
source [file join [file dirname [info script]] .. flow clock.tcl]

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set max_insertion [limit CLOCK_MAX_INSERTION 380]
set max_skew [limit CLOCK_MAX_SKEW 60]
set max_slew [limit CLOCK_MAX_SLEW [expr {$corner eq "typical" ? 60 : ""}]]
set stage [limit CLOCK_STAGE 6_final]

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_constraints
if {[limit CLOCK_PARASITICS extract] eq "extract"} {
  extract_for_timing
} else {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures {}
set lines {}
foreach clock {core_clk ring_clk} {
  set sinks {}
  set tree_pins {}
  foreach pair [clock_nets_below [[$block findBTerm $clock] getNet]] {
    set net [lindex $pair 0]
    foreach iterm [$net getITerms] {
      lappend tree_pins $iterm
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_register [$master getName]]} { lappend sinks $iterm }
    }
  }
  set arrivals {}
  set srams 0
  foreach iterm $sinks {
    set time [clock_arrival [get_pins [iterm_name $iterm]] $corner]
    if {$time eq ""} {
      lappend failures "$clock: no arrival at [iterm_name $iterm]"
      continue
    }
    lappend arrivals [list $time [iterm_name $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} { incr srams }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "$clock: no sinks found"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach pair $arrivals { set sum [expr {$sum + [lindex $pair 0]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Slew at the clock pins of registers, clock gates and SRAMs (the sign-off figure), and over
  # every pin of the tree, trunk included (reported, held to Liberty's limit by sign-off).
  set worst_slew 0.0
  set worst_slew_pin ""
  set tree_slew 0.0
  set tree_slew_pin ""
  foreach iterm $tree_pins {
    set pin [get_pins [iterm_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set master [[$iterm getInst] getMaster]
    set clock_pin [expr {[$iterm isInputSignal] && ([$master isBlock] || [is_register [$master getName]] \
      || ([regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"))}]
    if {$clock_pin && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [iterm_name $iterm]
    }
    if {$slew > $tree_slew} {
      set tree_slew $slew
      set tree_slew_pin [iterm_name $iterm]
    }
  }
  if {$worst_slew_pin eq ""} { lappend failures "$clock: no slew read at a clock pin" }

  lappend lines [format "%-9s %-8s sinks %6d srams %2d  insertion %6.1f  mean %6.1f  earliest %6.1f  skew %6.1f  pin slew %5.1f  tree slew %5.1f" \
    $clock $corner [llength $arrivals] $srams $latest $mean $earliest $skew $worst_slew $tree_slew]
  lappend lines "  latest   $latest_pin" "  earliest $earliest_pin" "  slowest clock pin $worst_slew_pin" "  slowest tree pin $tree_slew_pin"
  if {$latest > $max_insertion} { lappend failures [format "%s: insertion %.1f ps over %s" $clock $latest $max_insertion] }
  if {$skew > $max_skew} { lappend failures [format "%s: skew %.1f ps over %s" $clock $skew $max_skew] }
  if {$max_slew ne "" && $worst_slew > $max_slew} {
    lappend failures [format "%s: slew %.1f ps over %s at %s" $clock $worst_slew $max_slew $worst_slew_pin]
  }
}

set stream [open $report_dir/clock_$corner.txt w]
puts $stream "# $stage at $corner: limits insertion $max_insertion, skew $max_skew, clock-pin slew [expr {$max_slew eq {} ? {none} : $max_slew}] (ps)"
foreach line [concat $lines $failures] {
  puts $stream $line
  puts $line
}
close $stream
if {[llength $failures] > 0} {
  puts "CLOCK MISS: [llength $failures] targets missed at $corner"
  exit 2
}
