# Layout steps that need laypnr's own commands or options. flow/load.tcl sources this file, and
# the layout scripts (flow/, eco/, scripts/) reach these steps only through the procedures below,
# so that another place-and-route tool can be swapped in here.

# The extraction rules of the platform, as the extractor takes them
proc extraction_args {} {
  return [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# Parasitics of the routed wires, for timing
proc extract_for_timing {} {
  extract_parasitics -for_timing {*}[extraction_args]
}

# Repairs keep the netlist's logic: they may size, buffer and clone gates, but never rebuild
# logic, swap pins or copy registers.
proc keep_netlist_logic {} {
  set_opt_config -keep_logic 1 -copy_registers off
}

# Setup and hold repair on the routed layout, which re-extracts between its rounds
proc repair_routed_layout {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [extraction_args]
}

# Count of nets whose wiring is open or does not reach a pin
proc wiring_faults {} {
  return [check_wiring]
}

# Nets whose wiring check reports a ring of wire
proc looped_nets {} {
  sta::redirect_string_begin
  check_wiring -verbose
  set text [sta::redirect_string_end]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

# Routes the given nets anew: their wiring is removed, and the incremental session routes them
# in detail again
proc reroute_nets {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "no net $name to route anew" }
    odb::dbWire_destroy [$net getWire]
  }
  return [follow_edits -detailed]
}

# Places and routes what was edited in the loaded layout since the last call. With -detailed it
# returns what it placed and routed.
proc place_route_edits {args} {
  return [follow_edits {*}$args]
}

# Keeps the given nets on the given layers (LOW-HIGH) in global and detailed routing
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# GDS of the layout, with the cells' layouts merged in; masters that match allow_empty may have
# none
proc write_layout_gds {cell_gds allow_empty path} {
  write_gds -tech $::platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty $allow_empty $path
}
