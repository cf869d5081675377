# Macro placement by the band plan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bands.tcl]
read_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set groups [macro_groups]
set channels {}

# place_macro moves a macro onto the tracks of its pins, which can push it past the core edge;
# it is then asked again, one track pitch further in.
proc place {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [microns [[[ord::get_db_tech] findLayer $::macro_pin_layer] getPitch]]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set above [microns [expr {[$box yMax] - [$core yMax]}]]
    set below [microns [expr {[$core yMin] - [$box yMin]}]]
    if {$above > 0} {
      set y [expr {$y - $above - $pitch}]
    } elseif {$below > 0} {
      set y [expr {$y + $below + $pitch}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

proc add_channel {kind x0 y0 x1 y1} {
  lappend ::channels [list $kind $x0 $y0 $x1 $y1]
}

# North band: activity banks in pairs, turned so that clock and address pins face the logic band.
# The left bank of a pair is R180 and the right one MX, so both pin edges face the channel between them.
set banks [dict get $groups north]
set bank_master [[lindex $banks 0] getMaster]
lassign [master_size $bank_master] bank_width bank_height
set pairs [expr {[llength $banks] / 2}]
set channel [channel_width [list $bank_master $bank_master] $bank_height]
set spare [expr {$core_width - [llength $banks] * $bank_width - $pairs * $channel - $clock_entry_width}]
if {$spare < 0} { fail [format "north band is %.1f um short" [expr {-$spare}]] }
set channel [expr {$channel + $spare / $pairs}]

set x $core_x0
set y [expr {$core_y1 - $bank_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  place [lindex $banks [expr {2 * $pair}]] $x $y R180
  add_channel pins [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel}] $core_y1
  place [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $y MX
  set x [expr {$x + 2 * $bank_width + $channel}]
  if {$pair == $pairs / 2 - 1} {
    add_channel clock $x $y [expr {$x + $clock_entry_width}] $core_y1
    set x [expr {$x + $clock_entry_width}]
  }
}

# South band: under each engine its two bin buffers (MY and R0, pins facing a shared channel),
# then its staging buffer (R0) with a channel of its own. The ring channel goes into whichever
# gap between these groups lies nearest the centre.
set engines [dict get $groups engines]
set engine_count [llength $engines]
set south {}
set south_top $core_y0
foreach parts $engines {
  lassign [dict get $parts bin] even odd
  set staging [dict get $parts staging]
  lassign [master_size [$even getMaster]] bin_width bin_height
  lassign [master_size [$staging getMaster]] staging_width staging_height
  lappend south [list macro $even MY $bin_width]
  lappend south [list channel [channel_width [list [$even getMaster] [$odd getMaster]] $bin_height] $bin_height]
  lappend south [list macro $odd R0 $bin_width]
  lappend south [list gap inner]
  lappend south [list channel [channel_width [list [$staging getMaster]] $staging_height] $staging_height]
  lappend south [list macro $staging R0 $staging_width]
  lappend south [list gap engine]
  set south_top [expr {max($south_top, $core_y0 + $staging_height, $core_y0 + $bin_height)}]
}
set south [lrange $south 0 end-1]

set fixed $ring_channel_min
set pin_channels 0
foreach item $south {
  switch -- [lindex $item 0] {
    macro { set fixed [expr {$fixed + [lindex $item 3]}] }
    channel { set fixed [expr {$fixed + [lindex $item 1]}]; incr pin_channels }
  }
}
set spare [expr {$core_width - $fixed}]
if {$spare < 0} { fail [format "south band is %.1f um short" [expr {-$spare}]] }

# Spare width widens the pin channels up to a limit; the rest opens gaps between the engines,
# which the placer fills with logic.
set extra [expr {min($spare / $pin_channels, $channel_extra_max)}]
set engine_gap [expr {($spare - $extra * $pin_channels) / max(1, $engine_count - 1)}]

set x $core_x0
set ring_gap -1
set best 1e9
for {set index 0} {$index < [llength $south]} {incr index} {
  set item [lindex $south $index]
  switch -- [lindex $item 0] {
    macro { set x [expr {$x + [lindex $item 3]}] }
    channel { set x [expr {$x + [lindex $item 1] + $extra}] }
    gap {
      if {[lindex $item 1] eq "engine"} { set x [expr {$x + $engine_gap / 2}] }
      set distance [expr {abs($x + $ring_channel_min / 2 - ($core_x0 + $core_x1) / 2)}]
      if {$distance < $best} { set best $distance; set ring_gap $index }
      if {[lindex $item 1] eq "engine"} { set x [expr {$x + $engine_gap / 2}] }
    }
  }
}

set x $core_x0
for {set index 0} {$index < [llength $south]} {incr index} {
  set item [lindex $south $index]
  switch -- [lindex $item 0] {
    macro {
      lassign $item kind inst orientation width
      place $inst $x $core_y0 $orientation
      set x [expr {$x + $width}]
    }
    channel {
      lassign $item kind width height
      set width [expr {$width + $extra}]
      add_channel pins $x $core_y0 [expr {$x + $width}] [expr {$core_y0 + $height}]
      set x [expr {$x + $width}]
    }
    gap {
      if {[lindex $item 1] eq "engine"} { set x [expr {$x + $engine_gap / 2}] }
      if {$index == $ring_gap} {
        set ring_channel [list $x [expr {$x + $ring_channel_min}]]
        set x [expr {$x + $ring_channel_min}]
      }
      if {[lindex $item 1] eq "engine"} { set x [expr {$x + $engine_gap / 2}] }
    }
  }
}

# Logic band: the shared row macros at the west end, then each engine's row-above macro at the
# west end of its stretch and its context table in the middle. They stand a corridor above the
# south band, so the south channels open onto the registers that serve them.
# Only registers keep their instance path through flat synthesis, so they measure each unit's share.
set shares [dict create shared 0 arbiter 0 total 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  dict incr shares total
  if {[engine_of $inst] >= 0} { continue }
  if {[string match u_bs_arbiter* [$inst getName]]} {
    dict incr shares arbiter
  } else {
    dict incr shares shared
  }
}
set logic_y [expr {$south_top + 2 * $macro_halo + $logic_macro_corridor}]

lassign [dict get $groups shared] estimates counts
lassign [master_size [$estimates getMaster]] shared_width shared_height
set channel [channel_width [list [$estimates getMaster] [$counts getMaster]] $shared_height]
place $estimates $core_x0 $logic_y MY
add_channel pins [expr {$core_x0 + $shared_width}] $logic_y [expr {$core_x0 + $shared_width + $channel}] [expr {$logic_y + $shared_height}]
place $counts [expr {$core_x0 + $shared_width + $channel}] $logic_y R0
set west_end [expr {$core_x0 + max(2 * $shared_width + $channel + 2 * $macro_halo,
  $core_width * [dict get $shares shared] / double([dict get $shares total]))}]
set east_end [expr {$core_x1 - $core_width * [dict get $shares arbiter] / double([dict get $shares total])}]
set stretch [expr {($east_end - $west_end) / $engine_count}]

# The 1,200 MHz grade and the eco2 revision start from the short revision's macro placement in the
# same core. The register shares above count ECO 1's four new flops and would move the logic band's macros by up
# to 0.27 um, so those take the short revision's places; the check below holds every macro to them.
if {$revision in {g1200 eco2}} {
  set stream [open $::env(FLOW_SLOT_DEF)]
  set text [read $stream]
  close $stream
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slot_units
  set slot_places {}
  foreach {line name master x y orientation} [regexp -all -inline -line \
      {^\s*- (\S+) (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
    set orientation [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orientation]
    dict set slot_places $name [list $x $y $orientation]
  }
}
proc place_logic_macro {inst x y orientation} {
  if {$::revision in {g1200 eco2} && [dict exists $::slot_places [$inst getName]]} {
    lassign [dict get $::slot_places [$inst getName]] x y orientation
    set x [expr {$x / double($::slot_units)}]
    set y [expr {$y / double($::slot_units)}]
  }
  place $inst $x $y $orientation
}

for {set engine 0} {$engine < $engine_count} {incr engine} {
  set parts [lindex $engines $engine]
  set start [expr {$west_end + $engine * $stretch}]
  place_logic_macro [dict get $parts row_above] $start $logic_y MY
  place_logic_macro [dict get $parts context] [expr {$start + $stretch / 2}] $logic_y MY
}

# Macro legality: inside the core, on the manufacturing grid, no overlaps
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every macro where the short revision has it
if {$revision in {g1200 eco2}} {
  if {[dict size $slot_places] != [llength [macro_insts]]} {
    fail "the short revision's pin stage has [dict size $slot_places] macros, this revision [llength [macro_insts]]"
  }
  set moved 0
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {![dict exists $slot_places $name]} { fail "macro $name is not in the short revision" }
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $slot_places $name]} {
      puts "Macro $name at $place, the short revision's at [dict get $slot_places $name]"
      incr moved
    }
  }
  if {$moved > 0} { fail "$moved macros are not where the short revision has them" }
  puts "Macro places equal the short revision's: [llength [macro_insts]] macros"
}

# Soft blockages keep global placement out of the channels, which are left to hold buffers and the clock trunk.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach channel $channels {
  lassign $channel kind x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $macro_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $macro_halo) * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set stream [open $report_dir/channels.txt w]
foreach channel $channels {
  lassign $channel kind x0 y0 x1 y1
  puts $stream [format "%-6s %9.3f %9.3f %9.3f %9.3f width %6.2f" $kind $x0 $y0 $x1 $y1 [expr {$x1 - $x0}]]
}
puts $stream [format "ring   %9.3f %9.3f" {*}$ring_channel]
close $stream

write_stage 2_2_macros
report_stage 2_2_macros
