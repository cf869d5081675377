# Hand-off SDC of each sign-off mode, resolved from the project SDC and the final layout's clock insertion

set build_dir $::env(FLOW_BUILD)
set views_dir $build_dir/views
set top $::env(FLOW_TOP)
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "tall"}]
set sdc_path [file normalize $::env(FLOW_SDC)]
set modes {func capture shift}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Insertion figures that views.tcl wrote, one session a corner
proc read_insertion {corner} {
  set path $::views_dir/work/clock_insertion_$corner.txt
  if {![file exists $path]} { fail "no clock insertion for the $corner corner ($path)" }
  set stream [open $path]
  set insertion {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {![regexp {^(\S+) (\d+\.\d+) (\d+\.\d+) (\d+\.\d+) (\S+)$} $line -> clock mean early late reference]} {
      fail "$path: line not understood: $line"
    }
    dict set insertion $clock [dict create mean $mean early $early late $late reference $reference]
  }
  close $stream
  foreach clock {core_clk ring_clk} {
    if {![dict exists $insertion $clock]} { fail "$path names no insertion for $clock" }
  }
  return $insertion
}

# Setup budgets bind at the slow corner and hold at the fast one, so each side of a port delay is
# moved by the insertion of the corner where it binds: the late arrival at the reference register
# for -max, the early one for -min, as the timer takes them from a reference pin.
set slow [read_insertion slow]
set fast [read_insertion fast]
set late [dict map {clock figures} $slow { dict get $figures late }]
set early [dict map {clock figures} $fast { dict get $figures early }]

set stream [open $sdc_path]
set sdc_lines [split [read $stream] \n]
close $stream

# The comment lines right above line number (from 1) of the project SDC
proc comment_above {number} {
  set block {}
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::sdc_lines $index]]
    if {![string match #* $text]} { break }
    set block [linsert $block 0 $text]
  }
  return $block
}

# The comment that opens the paragraph of a line, for a command with none of its own
proc paragraph_head {number} {
  set index [expr {$number - 1}]
  while {$index > 0 && [string trim [lindex $::sdc_lines [expr {$index - 1}]]] ne ""} { incr index -1 }
  set block {}
  while {[string match #* [string trim [lindex $::sdc_lines $index]]]} {
    lappend block [string trim [lindex $::sdc_lines $index]]
    incr index
  }
  return $block
}

# Words of a command as SDC text: object queries stay commands, every other word is quoted as a list element
proc sdc_word {word} {
  if {[string index $word 0] eq "\x01"} { return [string range $word 1 end] }
  if {[string is double -strict $word]} {
    if {$word == round($word)} { return [format %.0f $word] }
    return [string trimright [format %.3f $word] 0]
  }
  return [list $word]
}

proc sdc_command {words} {
  return [join [lmap word $words { sdc_word $word }]]
}

set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups set_data_check}
set plain_commands {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_transition set_timing_derate set_load set_max_transition set_max_capacitance set_max_fanout}

# One command from the project SDC: its line there, its name and its words
proc record {line name args} {
  if {$name in $::exception_commands && [llength [comment_above $line]] == 0} {
    fail "$name on line $line of the project SDC has no reason written above it"
  }
  if {$line ne $::last_line} {
    set head [paragraph_head $line]
    set comment [comment_above $line]
    if {[llength $comment] == 0 && $head ni $::heads_written} { set comment $head }
    if {[llength $comment] > 0 || $head ne [lindex $::heads_written end]} { lappend ::output "" }
    lappend ::output {*}$comment
    lappend ::heads_written $head
    set ::last_line $line
  }
  if {$name eq "set_case_analysis" && $args eq [list 1 "\x01\[get_ports scan_en\]"]} {
    icg_scan_enable
    return
  }
  switch -- $name {
    set_input_delay - set_output_delay { port_delay $name $args }
    set_driving_cell {
      if {!$::driver_noted} {
        lappend ::output "# set_driving_cell is left out: the views are written without it, and the top" \
          "# drives the ports with its own cells, whose delay the top times itself."
        set ::driver_noted 1
      }
    }
    default {
      if {$name ni $::exception_commands && $name ni $::plain_commands} {
        fail "line $line of the project SDC: $name is not resolved"
      }
      lappend ::output [sdc_command [list $name {*}$args]]
    }
  }
}

# Shift mode's scan enable, as a plain timer can time it
proc icg_scan_enable {} {
  lappend ::output \
    "# A plain timer passes no rising edge through an ICG whose SE is held at 1, which would leave every" \
    "# gated register unclocked. Scan enable is therefore held at 1 on the scan flops, and the clock gates'" \
    "# SE at 0, which times their clock path as in function mode." \
    {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]} \
    {set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]}
}

# A port delay against the mean register arrival becomes one against the clock port: an input
# arrives the insertion later, and an output is required the insertion later.
proc port_delay {name words} {
  set clock ""
  set mean 0
  set sides {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin {
        if {[lindex $words [incr index]] ne "\x01mean"} { fail "$name: a reference pin other than the mean arrival" }
        set mean 1
      }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included { lappend rest $word }
      default {
        if {[string index $word 0] eq "-"} { fail "$name: option $word is not resolved" }
        lappend rest $word
      }
    }
  }
  if {$clock eq ""} { fail "$name without a clock" }
  if {[llength $sides] == 0} { set sides {max min} }
  set objects [lindex $rest end]
  set value [lindex $rest end-1]
  set flags [lrange $rest 0 end-2]
  if {![string is double -strict $value]} { fail "$name: no delay value in $words" }
  foreach side $sides {
    set shift 0.0
    if {$mean} {
      set shift [dict get [expr {$side eq "max" ? $::late : $::early}] $clock]
      if {$name eq "set_output_delay"} { set shift [expr {-$shift}] }
    }
    lappend ::output [sdc_command [list $name -clock $clock {*}$flags -$side [expr {$value + $shift}] $objects]]
  }
}

# Object queries and the sign-off helpers, as the project SDC calls them
proc sdc_interpreter {mode} {
  set child [interp create]
  interp alias $child record_command {} record
  $child eval [list set ::SIGNOFF_MODE $mode]
  $child eval { set ::clock_tree_built 1 }
  $child eval {
    proc caller_line {} {
      for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && ![dict exists $frame proc]} { return [dict get $frame line] }
      }
      error "no line of the SDC calls this"
    }
    proc query {name args} { return "\x01\[[list $name {*}$args]\]" }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers} {
      interp alias {} $name {} query $name
    }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin \x01mean] }
    proc mean_clock_arrival {args} { error "mean_clock_arrival has no fixed value in a hand-off SDC" }
    rename source tcl_source
    proc source {path} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      if {![regexp {proc at_mean_arrival} $text]} { error "the SDC sources $path, which the hand-off cannot resolve" }
    }
    # As in the timer, an unknown command made of digits is a bus index (scan_in[$chain]).
    proc unknown {name args} {
      if {[llength $args] == 0 && [string is digit -strict $name]} { return "\[$name\]" }
      if {[string match {set_*} $name] || [string match {create_*} $name]} {
        record_command [caller_line] $name {*}$args
        return
      }
      error "command $name is not resolved"
    }
  }
  return $child
}

foreach mode $modes {
  set output {}
  set heads_written {}
  set last_line ""
  set driver_noted 0
  set child [sdc_interpreter $mode]
  if {[catch { $child eval [list tcl_source $sdc_path] } message]} {
    fail "mode $mode: [$child eval {set ::errorInfo}]"
  }
  interp delete $child

  set path $views_dir/${top}_$mode.sdc
  set stream [open $path w]
  puts $stream "# $top hand-off constraints, revision $revision, mode $mode (ps, fF)"
  puts $stream "# Port delays count from the edge at the clock port. The project SDC's budgets count from the"
  puts $stream "# register nearest the mean clock arrival, so its late arrival at the slow corner is added to"
  puts $stream "# -max delays of inputs and taken from those of outputs, and its early arrival at the fast corner"
  puts $stream "# likewise for -min delays (ps, extracted final layout, clock ports undriven):"
  foreach clock {core_clk ring_clk} {
    puts $stream [format "#   %-8s SS mean %6.1f, late %6.1f   FF mean %6.1f, early %6.1f" $clock \
      [dict get $slow $clock mean] [dict get $late $clock] [dict get $fast $clock mean] [dict get $early $clock]]
  }
  puts $stream ""
  puts $stream "set_units -time ps -capacitance fF"
  foreach line $output {
    puts $stream $line
  }
  close $stream
  puts "Wrote $path ([llength $output] lines)"
}
