# ECO 1 on the short revision's final layout of release 1.1: input hold (CONTROL.SE_HOLD) and stray
# band flag (STATUS.SE_BAND), as eco/rtl.patch gives them

source [file join [file dirname [info script]] .. flow settings.tcl]
set flow_corners $clock_corners
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow supply.tcl]

set clock_tree_built 1
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
read_constraints
# The netlist is frozen but for the edits below: repairs may size and buffer, never rebuild logic.
keep_netlist_logic

set block [ord::get_db_block]
set prefix eco1_

# Every start cell but the fillers is locked, so that only new cells move and fillers make room.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_fill [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
place_route_edits
set added {}
set edited_pins {}

# Queries and edits
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name in the start layout" }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$name/$pin is not connected" }
  return [$iterm getNet]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

proc new_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
  if {$lib_master eq "NULL"} { fail "no cell ${master}_ASAP7_75t_L" }
  if {[$::block findInst $name] ne "NULL"} { fail "cell $name exists already" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# A gate named after its function, driving a new net named after its output or the one given
proc gate {name master pins {net ""}} {
  if {$net eq ""} {
    set net [new_net $::prefix${name}_y]
  }
  set inst [new_cell $::prefix$name $master $pins]
  [$inst findITerm Y] connect $net
  return $net
}

proc reconnect {name pin net} {
  set iterm [[instance $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  lappend ::edited_pins "$name/$pin"
}

# Flops are named as synthesis names them in the patched netlist, so that the proofs pair them,
# with brackets escaped as in the start database's names.
# Each hangs on the clock leaf of an anchor flop of its unit and follows it in its scan chain.
proc scan_next {name} {
  set nets [list [pin_net $name QN]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { fail "[llength $found] scan inputs follow $name" }
  return [lindex $found 0]
}

proc flop {name label d anchor} {
  set q [new_net $::prefix${label}_qn]
  set scan_in [scan_next $anchor]
  set inst [new_cell $name SDFHx1 [dict create D $d CLK [pin_net $anchor CLK] SE [pin_net $anchor SE] \
    SI [$scan_in getNet] QN $q]]
  $scan_in disconnect
  $scan_in connect $q
  lappend ::edited_pins "[[$scan_in getInst] getName]/SI"
  dict set ::anchors $name $anchor
  return $q
}

# New flops, their inputs still open: each one's logic reads the others.
set hold_name {u_reg_file.se_hold$_DFFE_PP_}
set band_event_name {u_se_demux.err_se_band$_DFF_P_}
set event_name {u_reg_file.events\[5\]$_DFF_P_}
set flag_name {u_reg_file.status_flags\[5\]$_DFF_P_}
set hold_next [new_net ${prefix}hold_next_y]
set band_event_next [new_net ${prefix}band_event_next_y]
set event_next [new_net ${prefix}event_next_y]
set flag_next [new_net ${prefix}flag_next_y]
set hold_n [flop $hold_name hold $hold_next {u_reg_file.events[4]$_DFF_P_}]
set band_event_n [flop $band_event_name band_event $band_event_next {u_se_demux.err_se_order$_SDFF_PP0_}]
set event_n [flop $event_name event $event_next {u_reg_file.events[4]$_DFF_P_}]
set flag_n [flop $flag_name flag $flag_next {u_reg_file.status_flags[4]$_DFF_P_}]

# Register file: CONTROL at 0x000C, decoded beside the select register
set state_0_n [pin_net {u_reg_file.host_state[0]$_DFFE_PP_} QN]
set state_1_n [pin_net {u_reg_file.host_state[1]$_DFFE_PP_} QN]
set state_2_n [pin_net {u_reg_file.host_state[2]$_DFFE_PP_} QN]
set execute [gate execute AND2x2 [dict create A $state_2_n B [gate execute_low NOR2x1 [dict create A $state_1_n B $state_0_n]]]]

for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net "u_reg_file.access_addr\[$bit\]\$_DFF_P_" QN]
}
set control_high [gate control_high NOR2x1 [dict create A $address_n(2) B $address_n(3)]]
set control_low_0 [gate control_low_0 AND4x1 [dict create A $address_n(0) B $address_n(1) C $address_n(4) D $address_n(5)]]
set control_low_1 [gate control_low_1 AND4x1 [dict create A $address_n(6) B $address_n(7) C $address_n(8) D $address_n(9)]]
set control_low_2 [gate control_low_2 AND4x1 [dict create A $address_n(10) B $address_n(11) C $address_n(12) D $address_n(13)]]
set control_low_3 [gate control_low_3 AND3x1 [dict create A $address_n(14) B $address_n(15) C $control_high]]
set control_select [gate control_select AND4x1 [dict create A $control_low_0 B $control_low_1 C $control_low_2 D $control_low_3]]
set control_select_n [gate control_select_n INVx1 [dict create A $control_select]]

# The response's status bit 1 is set by an address that selects nothing: execute and no select bit.
set no_select [pin_net {u_reg_file.acc_status[1]$_DFF_P_} D]
set write_n [pin_net {u_reg_file.access_write$_DFF_P_} QN]
set write [gate write INVx1 [dict create A $write_n]]
set reset_n [pin_net {rst_reg_file$_DFF_P_} QN]
set reset [gate reset INVx1 [dict create A $reset_n]]

reconnect {u_reg_file.acc_status[1]$_DFF_P_} D [gate status_done AND2x2 [dict create A $no_select B $control_select_n]]

# SE_HOLD: set by the reset, loaded by a CONTROL write, else kept; read back in bit 0
set control_write [gate control_write AND3x1 [dict create A $no_select B $write C $control_select]]
set control_write_n [gate control_write_n INVx1 [dict create A $control_write]]
set write_data_0 [gate write_data_0 INVx1 [dict create A [pin_net {u_reg_file.access_wdata[0]$_DFF_P_} QN]]]
set hold [gate hold INVx1 [dict create A $hold_n]]
set hold_keep_n [gate hold_keep_n AOI22x1 [dict create A1 $control_write A2 $write_data_0 B1 $control_write_n B2 $hold]]
gate hold_next NAND2x1 [dict create A $reset_n B $hold_keep_n] $hold_next

set control_read [gate control_read AND4x1 [dict create A $no_select B $control_select C $write_n D $hold]]
set read_data_0 [pin_net {u_reg_file.acc_rdata[0]$_DFF_P_} D]
reconnect {u_reg_file.acc_rdata[0]$_DFF_P_} D [gate read_data_0 OR2x2 [dict create A $read_data_0 B $control_read]]

# STATUS.SE_BAND: the event register, the sticky flag with its write-1 clear, and its read in bit 5
set select_status_n [pin_net {u_reg_file.select[10]$_DFFE_PP_} QN]
set select_table_n [pin_net {u_reg_file.select[13]$_DFFE_PP_} QN]
set select_rows_n [pin_net {u_reg_file.select[14]$_DFFE_PP_} QN]
set write_data_5_n [pin_net {u_reg_file.access_wdata[5]$_DFF_P_} QN]

gate event_next NOR2x1 [dict create A $reset B $band_event_n] $event_next

set clear_select [gate clear_select NOR2x1 [dict create A $select_status_n B $write_data_5_n]]
set clear [gate clear AND3x1 [dict create A $execute B $write C $clear_select]]
set flag_lost_n [gate flag_lost_n OR2x2 [dict create A $flag_n B $clear]]
set flag_set [gate flag_set NAND2x1 [dict create A $flag_lost_n B $event_n]]
gate flag_next AND2x2 [dict create A $reset_n B $flag_set] $flag_next

set flag_select [gate flag_select NOR2x1 [dict create A $select_status_n B $flag_n]]
set flag_read [gate flag_read AND5x1 [dict create A $execute B $write_n C $select_rows_n D $select_table_n E $flag_select]]
set read_data_5 [pin_net {u_reg_file.acc_rdata[5]$_DFF_P_} D]
reconnect {u_reg_file.acc_rdata[5]$_DFF_P_} D [gate read_data_5 OR2x2 [dict create A $read_data_5 B $flag_read]]

# Input stage: the hold keeps se_ready low
set ready_next [pin_net {u_se_demux.ready$_DFF_P_} D]
reconnect {u_se_demux.ready$_DFF_P_} D [gate ready_next AND2x2 [dict create A $ready_next B $hold_n]]

# Input stage: a word whose band is not below band_count is steered as band 7, so that no engine
# takes it and the input register frees, and it is flagged. The band register's outputs go to the
# steering logic through the comparison, and to the scan chain as they are.
set main_valid_n [pin_net {u_se_demux.main_valid$_DFFE_PP_} QN]
for {set bit 0} {$bit < 3} {incr bit} {
  set band_n($bit) [pin_net "u_se_demux.main_band\[$bit\]\$_DFF_P_" QN]
  set count_n($bit) [pin_net "u_rate_ctrl.band_count\[$bit\]\$_DFF_P_" QN]
  set steered_loads($bit) {}
  foreach iterm [$band_n($bit) getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend steered_loads($bit) $iterm
    }
  }
  set band($bit) [gate band_$bit INVx1 [dict create A $band_n($bit)]]
  set below($bit) [gate below_$bit NOR2x1 [dict create A $band($bit) B $count_n($bit)]]
}
set equal_1 [gate equal_1 XOR2x1 [dict create A $band(1) B $count_n(1)]]
set equal_2 [gate equal_2 XOR2x1 [dict create A $band(2) B $count_n(2)]]
set below_low [gate below_low AO21x1 [dict create A1 $equal_1 A2 $below(0) B $below(1)]]
set stray [gate stray AOI21x1 [dict create A1 $equal_2 A2 $below_low B $below(2)]]
for {set bit 0} {$bit < 3} {incr bit} {
  set steered_n [gate steered_$bit NOR2x1 [dict create A $band($bit) B $stray]]
  foreach iterm $steered_loads($bit) {
    set name [[$iterm getInst] getName]
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      fail "band register output $bit reaches $name, a buffer, which may lead to the scan chain"
    }
    reconnect $name [[$iterm getMTerm] getName] $steered_n
  }
}
set main_valid [gate main_valid INVx1 [dict create A $main_valid_n]]
gate band_event_next AND3x1 [dict create A [pin_net {rst_se_demux$_DFF_P_} QN] B $main_valid C $stray] $band_event_next

# Placement: each new cell starts at the centre of the start cells that it connects (clock and
# scan enable aside), then the edited cells are placed legally while every start cell is locked.
proc connection_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pass {1 2 3} {
  foreach inst $added {
    if {$pass > 1 || [$inst isPlaced] == 0} {
      set centre [connection_centre $inst]
      if {$centre ne {}} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} { fail "[$inst getName] connects no placed cell" }
}

set start_fillers [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^FILLER}]]
set followed [place_route_edits -detailed]
puts "Edits placed and routed: $followed"
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Timing of the edited endpoints, at both corners: the new flops, the inputs that were
# reconnected and the scan inputs behind the new flops. Repair only where one misses.
extract_for_timing
read_constraints
proc endpoint_slacks {} {
  set slacks {}
  set pins {}
  foreach inst $::added {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
      lappend pins "[$inst getName]/D" "[$inst getName]/SI"
    }
  }
  foreach pin $::edited_pins {
    lappend pins $pin
  }
  foreach pin $pins {
    set object [get_pins $pin]
    dict set slacks $pin [list [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $slacks
}
set repaired 0
set slacks [endpoint_slacks]
dict for {pin pair} $slacks {
  lassign $pair setup hold
  if {$setup < 0 || $hold < $routed_hold_margin} {
    puts "Edited endpoint $pin: setup $setup, hold $hold"
    set repaired 1
  }
}
if {$repaired} {
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  place_route_edits
  with_hold_cells {
    repair_timing -hold -hold_margin $routed_hold_margin
  }
  repair_timing -setup
  puts "Repair placed and routed: [place_route_edits -detailed]"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  extract_for_timing
  read_constraints
  set slacks [endpoint_slacks]
}

# No start cell may have moved
foreach inst $locked {
  if {[$inst getPlacementStatus] ne "PLACED"} { fail "[$inst getName] lost its placement" }
}

# Fill, supplies and checks
filler_placement $filler_cells
connect_supplies
check_placement
check_supplies
check_antennas -report_file $report_dir/6_final_antenna.rpt
drt::check_drc -output_file $report_dir/6_final_check_drc.rpt
set markers 0
if {[file exists $report_dir/6_final_check_drc.rpt]} {
  set stream [open $report_dir/6_final_check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set opens [wiring_faults]
puts "Router markers $markers, wiring faults $opens"
if {$markers > 0} { fail "$markers router DRC markers, listed in $report_dir/6_final_check_drc.rpt" }
if {$opens > 0} { fail "$opens wiring faults after the ECO" }

extract_for_timing
read_constraints
check_endpoints 6_final
write_stage 6_final
write_verilog $build_dir/6_final.v
report_stage 6_final

set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*.gds]]
write_layout_gds $gds_files $gds_allow_empty $build_dir/6_final.gds

# Scan chains: walk each chain from its scan input to its scan output, through buffers and
# inverters, and renew its line in the chain report.
proc scan_follow {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { fail "scan path from [$net getName] reaches [llength $found] ends" }
  return [lindex $found 0]
}

proc scan_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { fail "no scan_in\[$index\]" }
  set flops {}
  set next [scan_follow [$bterm getNet]]
  while {![string match scan_out* $next]} {
    lappend flops $next
    if {[llength $flops] > 10000} { fail "chain $index does not end" }
    set next [scan_follow [[$next findITerm QN] getNet]]
  }
  if {$next ne "scan_out\[$index\]"} { fail "chain $index ends at $next" }
  return $flops
}

set stream [open $::env(ECO_SCAN_REPORT)]
set chain_lines [split [string trim [read $stream]] \n]
close $stream
set chain_of {}
foreach line $chain_lines {
  if {![regexp {^chain (\d+) } $line -> index]} { fail "chain report line not understood: $line" }
  set names [lmap inst [scan_chain $index] {$inst getName}]
  foreach inst $added {
    if {[lsearch -exact $names [$inst getName]] >= 0} {
      dict set chain_of [$inst getName] [list $index [lsearch -exact $names [$inst getName]] [llength $names]]
    }
  }
  dict set chain_length $index [list [llength $names] [lindex $names 0] [lindex $names end]]
}
set stream [open $report_dir/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^chain (\d+) } $line -> index
  lassign [dict get $chain_length $index] length first last
  regsub {length \d+} $line "length $length" line
  regsub {first \S+ last \S+} $line "first $first last $last" line
  puts $stream $line
}
close $stream

# ECO record: cells added with their places, pins reconnected, nets touched, fillers given up,
# timing of the edited endpoints and each new flop's clock leaf and chain
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $report_dir/eco1.txt w]
puts $stream "start $::env(ECO_START)"
puts $stream "cells_added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  set line [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[dict exists $chain_of [$inst getName]]} {
    lassign [dict get $chain_of [$inst getName]] index position length
    append line [format " clock %s chain %d position %d of %d after %s" [[[$inst findITerm CLK] getNet] getName] \
      $index $position $length [dict get $anchors [$inst getName]]]
  }
  puts $stream $line
}
foreach pin $edited_pins {
  puts $stream "reconnected $pin"
}
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
foreach pin $edited_pins {
  regexp {^(.*)/([^/]+)$} $pin -> name term
  dict set touched [[[[instance $name] findITerm $term] getNet] getName] 1
}
puts $stream "nets_touched [dict size $touched]"
set end_fillers [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^FILLER}]]
puts $stream "fillers_start $start_fillers"
puts $stream "fillers_end $end_fillers"
puts $stream "followed $followed"
puts $stream "repaired $repaired"
dict for {pin pair} $slacks {
  puts $stream [format "endpoint %s setup %.1f hold %.1f" $pin {*}$pair]
}
close $stream

check_slack 6_final
