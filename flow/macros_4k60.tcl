# Macro placement of the two-engine derivative (plan, two-engine derivative, floorplan)
#
# North band: 14 of the 16 activity banks in mirrored pairs, with the clock entry channel.
# South band, west to east: engine 0's bin buffers, row-above memory and staging buffer, the two
# shared row memories, the last activity bank pair, the ring channel, and engine 1's memories in
# the same order. Logic band: each engine's context table above its own memories, a corridor above
# the south band. Every pair's pin edges face a shared channel.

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

set banks [dict get $groups north]
if {[llength $banks] != 16} { fail "the derivative's plan places 16 activity banks, the netlist has [llength $banks]" }
set north_banks [lrange $banks 0 13]
set south_banks [lrange $banks 14 15]
set bank_master [[lindex $banks 0] getMaster]
lassign [master_size $bank_master] bank_width bank_height
set bank_channel [channel_width [list $bank_master $bank_master] $bank_height]

# North band: 7 pairs, three west of the clock entry and four east of it. The spare width widens
# the pair channels up to the limit; what is left opens at the west end.
set pairs [expr {[llength $north_banks] / 2}]
set spare [expr {$core_width - [llength $north_banks] * $bank_width - $pairs * $bank_channel - $clock_entry_width}]
if {$spare < 0} { fail [format "north band is %.1f um short" [expr {-$spare}]] }
set extra [expr {min($spare / $pairs, $channel_extra_max)}]
set channel [expr {$bank_channel + $extra}]
set x [expr {$core_x0 + $spare - $extra * $pairs}]
set y [expr {$core_y1 - $bank_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  place [lindex $north_banks [expr {2 * $pair}]] $x $y R180
  add_channel pins [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel}] $core_y1
  place [lindex $north_banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $y MX
  set x [expr {$x + 2 * $bank_width + $channel}]
  if {$pair == $pairs / 2 - 1} {
    add_channel clock $x $y [expr {$x + $clock_entry_width}] $core_y1
    set x [expr {$x + $clock_entry_width}]
  }
}
set north_bottom $y

# South band items: a macro {macro INST ORIENTATION WIDTH HEIGHT}, a pin channel {channel WIDTH
# HEIGHT}, or a gap between groups {gap}. In each pair the west macro is mirrored (pins east)
# and the east one is R0 (pins west), so both pin edges face the channel between them.
proc pair_items {west east} {
  lassign [master_size [$west getMaster]] west_width west_height
  lassign [master_size [$east getMaster]] east_width east_height
  set height [expr {min($west_height, $east_height)}]
  return [list [list macro $west MY $west_width $west_height] \
    [list channel [channel_width [list [$west getMaster] [$east getMaster]] $height] $height] \
    [list macro $east R0 $east_width $east_height]]
}
set engines [dict get $groups engines]
if {[llength $engines] != 2} { fail "the derivative's plan has two engines, the netlist [llength $engines]" }
proc engine_items {parts} {
  lassign [dict get $parts bin] even odd
  return [concat [pair_items $even $odd] [pair_items [dict get $parts row_above] [dict get $parts staging]]]
}
set south [concat [list {gap end}] [engine_items [lindex $engines 0]] [list {gap inner}] \
  [pair_items {*}[dict get $groups shared]] [list {gap inner}] [pair_items {*}$south_banks] [list {gap inner}] \
  [engine_items [lindex $engines 1]] [list {gap end}]]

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
# Spare width widens the pin channels up to the limit; the rest goes to the two ends, where the
# west and east pins reach down beside the band, and to the gaps between the groups.
set extra [expr {min($spare / $pin_channels, $channel_extra_max)}]
set gaps [llength [lsearch -all -index 0 $south gap]]
set gap_width [expr {($spare - $extra * $pin_channels) / $gaps}]

# The ring channel goes into the inner gap nearest the centre.
set x $core_x0
set ring_gap -1
set best 1e9
for {set index 0} {$index < [llength $south]} {incr index} {
  set item [lindex $south $index]
  switch -- [lindex $item 0] {
    macro { set x [expr {$x + [lindex $item 3]}] }
    channel { set x [expr {$x + [lindex $item 1] + $extra}] }
    gap {
      set distance [expr {abs($x + $gap_width / 2 + $ring_channel_min / 2 - ($core_x0 + $core_x1) / 2)}]
      if {[lindex $item 1] eq "inner" && $distance < $best} { set best $distance; set ring_gap $index }
      set x [expr {$x + $gap_width}]
    }
  }
}

set x $core_x0
set south_top $core_y0
set engine_span {}
for {set index 0} {$index < [llength $south]} {incr index} {
  set item [lindex $south $index]
  switch -- [lindex $item 0] {
    macro {
      lassign $item kind inst orientation width height
      place $inst $x $core_y0 $orientation
      set x [expr {$x + $width}]
      if {$height < $bank_height} { set south_top [expr {max($south_top, $core_y0 + $height)}] }
    }
    channel {
      lassign $item kind width height
      set width [expr {$width + $extra}]
      add_channel pins $x $core_y0 [expr {$x + $width}] [expr {$core_y0 + $height}]
      set x [expr {$x + $width}]
    }
    gap {
      set x [expr {$x + $gap_width / 2}]
      if {$index == $ring_gap} {
        set ring_channel [list $x [expr {$x + $ring_channel_min}]]
        set x [expr {$x + $ring_channel_min}]
      }
      set x [expr {$x + $gap_width / 2}]
    }
  }
}
if {$ring_gap < 0} { fail "no inner gap for the ring channel" }

# Logic band: each engine's context table a corridor above the south band, centred over its
# engine's memories
set logic_y [expr {$south_top + 2 * $macro_halo + $logic_macro_corridor}]
foreach parts $engines {
  set west 1e9
  set east -1e9
  foreach role {bin row_above staging} {
    foreach inst [dict get $parts $role] {
      set box [$inst getBBox]
      set west [expr {min($west, [microns [$box xMin]])}]
      set east [expr {max($east, [microns [$box xMax]])}]
    }
  }
  set context [dict get $parts context]
  lassign [master_size [$context getMaster]] context_width context_height
  place $context [expr {($west + $east - $context_width) / 2}] $logic_y MY
}

# The logic band must keep the pin band's height beside the south band's ends, and the bank pair
# in the south band must leave a passage under the north band.
set south_bank_top [microns [[[lindex $south_banks 0] getBBox] yMax]]
set passage [expr {$north_bottom - $south_bank_top - 2 * $macro_halo}]
if {$passage < 2 * $logic_macro_corridor} {
  fail [format "the passage between the south bank pair and the north band is %.1f um" $passage]
}

# Macro legality: inside the core, on the manufacturing grid, no overlaps of macros or halos
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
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
puts [format "Bands: north %d banks from y %.2f, south band top %.2f, bank pair top %.2f, passage %.2f um, south gaps %.2f um, channel extra %.2f um" \
  [llength $north_banks] $north_bottom $south_top $south_bank_top $passage $gap_width $extra]

write_stage 2_2_macros
report_stage 2_2_macros
