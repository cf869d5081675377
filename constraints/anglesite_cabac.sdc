# Anglesite-CABAC constraints in ps and fF, for the modes func, capture and shift, and for layout

set mode func
if {[info exists ::env(FLOW_MODE)]} { set mode $::env(FLOW_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[lsearch -exact {func capture shift layout} $mode] < 0} { error "unknown mode $mode" }

# Function period of core_clk in ps. Each revision sets it once: the make files export
# FUNC_PERIOD_PS to synthesis, every layout stage and the views, and each sign-off configuration's
# modes set it among their variables. There is no default.
if {[info exists ::FUNC_PERIOD_PS]} {
  set function_period $::FUNC_PERIOD_PS
} elseif {[info exists ::env(FUNC_PERIOD_PS)]} {
  set function_period $::env(FUNC_PERIOD_PS)
} else {
  error "FUNC_PERIOD_PS is unset: the revision's function period (ps) must be given"
}
if {![string is double -strict $function_period] || $function_period <= 0} {
  error "FUNC_PERIOD_PS is not a period in ps: '$function_period'"
}

# Clocks
set core_period [expr {$mode in {func layout} ? double($function_period) : 10000.0}]
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Mode
if {$mode eq "func"} {
  # Function mode: test logic held off.
  set_case_analysis 0 [get_ports test_mode]
  # Function mode: scan multiplexers pass functional data.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # Stuck-at capture: the ring reset pin drives the ring node's registers directly. The core reset
  # pin drives the reset distribution register, and each unit takes its reset from a register of
  # its own behind it, both scan flops. Clock gates stay under their enables.
  set_case_analysis 1 [get_ports test_mode]
  # Stuck-at capture: scan multiplexers pass functional data.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift: the ring reset pin drives the ring node's registers directly, and the core reset
  # pin the reset distribution register, a scan flop.
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}
# Layout leaves test_mode and scan_en free, so one run buffers and times the scan enable and
# the shift paths at the function clock as well.

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set late_reference [dict create core_clk [at_mean_arrival core_clk] ring_clk [at_mean_arrival ring_clk]]
set early_reference $late_reference

# Layout sessions that load the slow and the fast corner together would count the ports from one
# register chosen over both, while sign-off times each corner alone from its own. There, setup
# counts from the slow corner's register nearest its mean arrival and hold from the fast corner's.
proc corner_mean_register {clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  set best ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} { continue }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} { continue }
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { continue }
    if {![string is double $early] || ![string is double $late]} { continue }
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    set name [get_full_name $pin]
    if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [string compare $name $best_name] < 0)} {
      set best $pin
      set best_gap $gap
      set best_name $name
    }
  }
  if {$best eq ""} { error "no register of $clock has an arrival at corner $corner" }
  return [list -clock $clock -reference_pin $best]
}
if {$mode eq "layout" && [info exists ::clock_tree_built] && $::clock_tree_built
    && [info exists ::flow_corners] && "slow" in $::flow_corners && "fast" in $::flow_corners} {
  foreach clock {core_clk ring_clk} {
    dict set late_reference $clock [corner_mean_register $clock slow]
    dict set early_reference $clock [corner_mean_register $clock fast]
  }
}

# A delay on a port of a clock, setup against the late reference and hold against the early one
proc port_delay {command clock max min ports} {
  $command {*}[dict get $::late_reference $clock] -max $max [get_ports $ports]
  $command {*}[dict get $::early_reference $clock] -min $min [get_ports $ports]
}

set periods [dict create core_clk $core_period ring_clk $ring_period]
proc port_budget {clock share inputs outputs} {
  set delay [expr {$share * [dict get $::periods $clock]}]
  if {$inputs ne ""} {
    port_delay set_input_delay $clock $delay 0 $inputs
  }
  if {$outputs ne ""} {
    port_delay set_output_delay $clock $delay 0 $outputs
  }
}

# West activity input
port_budget core_clk 0.50 {pa_valid pa_data[*]} {pa_ready}

# West syntax elements
port_budget core_clk 0.40 {se_valid se_band[*] se_data[*]} {se_ready}

# West quantizer request and output
port_budget core_clk 0.40 {qreq_valid qreq_data[*] qp_ready} {qreq_ready qp_valid qp_data[*]}

# East bitstream
port_budget core_clk 0.45 {bs_ready} {bs_valid bs_band[*] bs_data[*] bs_last bs_bytes[*]}

# South register ring
port_delay set_input_delay ring_clk 4000 0 {ring_in_valid ring_in_data[*]}
port_delay set_output_delay ring_clk 4000 0 {ring_out_valid ring_out_data[*]}

# Scan chains: 0 to 14 on the core clock, 15 on the ring clock
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains scan_in[$chain]
}
port_budget core_clk 0.20 $core_chains [string map {scan_in scan_out} $core_chains]
port_budget ring_clk 0.20 {scan_in[15]} {scan_out[15]}

# Test controls, static in each sign-off mode
if {$mode eq "layout"} {
  port_delay set_input_delay core_clk 0 0 {test_mode scan_en}
  # Layout only: test_mode and scan_en change while both clocks are stopped, so their trees need
  # only a bound of one function period to every flop and clock gate, in either domain.
  set_max_delay -ignore_clock_latency $function_period -from [get_ports {test_mode scan_en}]
  # Layout only: no hold check on the static test controls.
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# Resets
# Each reset pin reaches the first stage of its reset_sync (stage1). In test mode the bypass takes
# the ring reset pin to the ring node's registers, and the core reset pin to the reset distribution
# register, which reaches each unit through the unit's reset register.
set reset_first [get_pins {*.stage1*/D}]
if {$mode in {func layout}} {
  # The reset pins are asynchronous to both clocks. The zero input delay only gives the bound
  # below a launching clock.
  port_delay set_input_delay core_clk 0 0 core_rst_n
  port_delay set_input_delay ring_clk 0 0 ring_rst_n
  # An asynchronous reset pin must reach its synchronizer within one function period.
  set_max_delay -ignore_clock_latency $function_period -from [get_ports {core_rst_n ring_rst_n}] -to $reset_first
  if {$mode eq "func"} {
    # No hold check on an asynchronous reset pin.
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_first
  }
  # Layout keeps the hold check, so that the pin is padded for the capture and shift modes, which
  # time the reset pins against their clocks.
} else {
  port_budget core_clk 0.40 {core_rst_n} {}
  port_budget ring_clk 0.40 {ring_rst_n} {}
}

# Crossings between ring_node and reg_file
# The request, the acknowledge and each side's reset state cross through sync_2ff. Address,
# write data and read data are held stable while the request is high and are captured once the
# synchronized request or acknowledge is seen.
set into_core [get_pins {u_reg_file.u_sync_*.stage1*/D u_reg_file.access_write*/D u_reg_file.access_addr*/D u_reg_file.access_wdata*/D}]
set into_ring [get_pins {u_ring_node.u_sync_*.stage1*/D u_ring_node.response_status*/D u_ring_node.response_data*/D}]
# One function period of the core clock from ring register to core register keeps the held data
# ahead of the synchronized request, whatever the clock tree adds on either side. The bound is the
# same in every mode.
set_max_delay -ignore_clock_latency $function_period -from [get_clocks ring_clk] -to $into_core
# The clocks are unrelated, so a hold check across has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to $into_core
# As above, from the core side back to the ring node.
set_max_delay -ignore_clock_latency $function_period -from [get_clocks core_clk] -to $into_ring
# The clocks are unrelated, so a hold check across has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to $into_ring
