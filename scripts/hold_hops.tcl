# Hold at every scan input at the fast corner alone, optionally with the hold buffers taken out

set ::flow_corners {fast}
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set database $::env(HOPS_DB)
set output $::env(HOPS_CSV)
set strip [expr {[info exists ::env(HOPS_STRIP)] && $::env(HOPS_STRIP)}]

set ::clock_tree_built 1
read_db $database
source $platform_dir/setRC.tcl
read_constraints
set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

# Hold buffers out
# Each hold buffer's loads move to its input net, so a chain of them folds back to the driver.
set stripped 0
if {$strip} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output_net getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr stripped
  }
  puts "Hold buffers taken out: $stripped"
}
estimate_parasitics -placement

# Source of a net through buffers: {register INST}, {port NAME} or {other INST}
proc source_of {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [output_driver $net]
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list register $inst] }
    if {![is_buffer $master]} { return [list other $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# Branch of a clock pin: the first clock gate or named tree buffer above it
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^ICG} [[$inst getMaster] getName]] || [regexp {^clock_(tap|ring_root|ring_gates)} $name]} {
      return $name
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { set net [[$inst findITerm CLK] getNet] }
  }
  return ""
}

proc leaf_of {iterm} {
  set driver [output_driver [$iterm getNet]]
  return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
}

proc driver_master {net} {
  set driver [output_driver $net]
  return [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value]} { return "" }
  return [format %.2f $value]
}

# One row a scan flop
set stream [open $output w]
puts $stream "flop,source_kind,source,slack_rise_ps,slack_fall_ps,clock_min_ps,clock_max_ps,source_clock_min_ps,source_clock_max_ps,branch,source_branch,leaf,source_leaf,si_driver,si_slew_fall_ps"
set rows 0
foreach flop [scan_flops] {
  set name [$flop getName]
  set si [get_pins "[string map {\\ {}} $name]/SI"]
  set clock [get_pins "[string map {\\ {}} $name]/CLK"]
  lassign [source_of [[$flop findITerm SI] getNet]] kind source
  set source_name ""
  set source_min ""
  set source_max ""
  set source_branch ""
  set source_leaf ""
  if {$kind eq "register"} {
    set source_name [$source getName]
    set source_clock [get_pins "[string map {\\ {}} $source_name]/CLK"]
    set source_min [pin_figure $source_clock arrival_min_rise]
    set source_max [pin_figure $source_clock arrival_max_rise]
    set source_branch [branch_of [$source findITerm CLK]]
    set source_leaf [leaf_of [$source findITerm CLK]]
  } elseif {$kind eq "port"} {
    set source_name $source
  }
  puts $stream [join [list "\"$name\"" $kind "\"$source_name\"" \
    [pin_figure $si slack_min_rise] [pin_figure $si slack_min_fall] \
    [pin_figure $clock arrival_min_rise] [pin_figure $clock arrival_max_rise] $source_min $source_max \
    [branch_of [$flop findITerm CLK]] $source_branch [leaf_of [$flop findITerm CLK]] $source_leaf \
    [driver_master [[$flop findITerm SI] getNet]] [pin_figure $si slew_max_fall]] ,]
  incr rows
}
close $stream
if {$rows == 0} { fail "no scan flops in $database" }
puts "Scan inputs written: $rows to $output"
