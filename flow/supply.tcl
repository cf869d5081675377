# Supply connections and their checks

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin must sit on its net, and each net's shapes must form one grid.
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} { fail "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::report_dir/grid_$net.rpt} message]} {
      fail "supply net $net is not one grid: $message"
    }
  }
}
