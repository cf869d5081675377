# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/2_5_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} { fail "scan_en has no net" }

# SDFH has only QN, like DFFHQN, so the swap keeps the logic; chains through QN invert.
# The scan cell has two more pins, so each flop is rebuilt under its own name rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} { continue }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan eq "NULL"} { fail "no scan twin for $name" }

  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $instance_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} { fail "$plain sequential cells have no scan twin" }
puts "Scan swap: $swapped flops"

source $platform_dir/setRC.tcl
read_constraints

write_stage 2_6_scan
report_stage 2_6_scan
