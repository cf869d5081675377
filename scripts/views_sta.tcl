# Timer steps of the view read-back, one a session (READBACK_STEP: sdc, block or model)

source [file join [file dirname [info script]] .. flow settings.tcl]
set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)
set report $::env(READBACK_REPORT)
set top $::env(FLOW_TOP)

# Kit libraries as the layout reads them, one corner, SRAMs by their single view
proc read_kit_liberty {corner macros} {
  set lib_dir $::platform_dir/lib/NLDM
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Lines of report_checks for one port, framed so that a cut report is seen
proc port_report {stream direction port} {
  set file $::report.path
  if {$direction eq "output"} {
    report_checks -to [get_ports $port] -path_delay max -format full -digits 3 > $file
  } else {
    report_checks -from [get_ports $port] -path_delay max -format full -digits 3 > $file
  }
  set source [open $file]
  puts $stream "port $direction $port begin"
  puts -nonewline $stream [read $source]
  puts $stream "port $direction $port end"
  close $source
  file delete $file
}

proc port_reports {} {
  set stream [open $::report w]
  foreach port $::env(READBACK_OUTPUTS) { port_report $stream output $port }
  foreach port $::env(READBACK_INPUTS) { port_report $stream input $port }
  puts $stream "ports done"
  close $stream
}

switch -- $step {
  sdc {
    read_kit_liberty $corner $::env(READBACK_MACROS)
    read_verilog $::env(READBACK_NETLIST)
    link_design $top
    read_sdc $::env(READBACK_SDC)
    check_setup -verbose -unconstrained_endpoints > $report.check
    set source [open $report.check]
    set stream [open $report w]
    puts $stream "unconstrained endpoints begin"
    puts -nonewline $stream [read $source]
    puts $stream "unconstrained endpoints end"
    close $stream
    close $source
    file delete $report.check
  }
  block {
    read_kit_liberty $corner $::env(READBACK_MACROS)
    read_verilog $::env(READBACK_NETLIST)
    link_design $top
    read_sdc $::env(READBACK_SDC)
    read_spef $::env(READBACK_SPEF)
    port_reports
  }
  model {
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_WRAPPER)
    link_design ${top}_model
    source $::env(READBACK_SDC)
    port_reports
  }
  default {
    error "unknown read-back step $step"
  }
}
puts "read-back step $step done"
