# Band plan: which macros go where, and how wide their channels are

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

proc hold_buffer_area {} {
  set master [[ord::get_db] findMaster $::hold_buffer]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A pin channel holds the pin escape and the hold buffers of every macro input that faces it.
proc channel_width {masters height} {
  set inputs 0
  foreach master $masters {
    incr inputs [signal_inputs $master]
  }
  set buffers [expr {$inputs * $::hold_buffers_per_input * [hold_buffer_area]}]
  return [expr {2 * $::macro_halo + $::channel_escape + $buffers / ($::channel_density * $height)}]
}

proc engine_of {inst} {
  if {[regexp {g_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { return $index }
  return -1
}

proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Sort the macros into the bands by master and by the engine in their instance path
proc macro_groups {} {
  set groups [dict create north {} shared {} engines {}]
  set engines [dict create]
  foreach inst [macro_insts] {
    set master [[$inst getMaster] getName]
    set engine [engine_of $inst]
    switch -glob -- $master {
      fakeram_256x128 {
        dict lappend groups north $inst
      }
      fakeram_256x64 {
        if {$engine < 0} {
          dict lappend groups shared $inst
        } else {
          dict lappend engines $engine,bin $inst
        }
      }
      fakeram7_64x256 { dict lappend engines $engine,staging $inst }
      fakeram7_256x32 { dict lappend engines $engine,row_above $inst }
      fakeram7_128x64 { dict lappend engines $engine,context $inst }
      default { fail "macro [$inst getName] of $master has no place in the band plan" }
    }
  }
  dict set groups north [by_name [dict get $groups north]]
  dict set groups shared [by_name [dict get $groups shared]]
  set indexes {}
  foreach key [dict keys $engines] {
    lappend indexes [lindex [split $key ,] 0]
  }
  foreach engine [lsort -integer -unique $indexes] {
    if {$engine < 0} { fail "an engine macro lies outside g_engine" }
    set parts [dict create]
    foreach {role count} {bin 2 staging 1 row_above 1 context 1} {
      if {![dict exists $engines $engine,$role] || [llength [dict get $engines $engine,$role]] != $count} {
        fail "engine $engine needs $count $role macros"
      }
      dict set parts $role [by_name [dict get $engines $engine,$role]]
    }
    dict lappend groups engines $parts
  }
  if {[llength [dict get $groups north]] % 2 != 0 || [llength [dict get $groups shared]] != 2} {
    fail "the activity banks must pair up and two shared row macros are expected"
  }
  return $groups
}

# Widths of the north and south bands at their narrowest, in microns
proc band_widths {groups} {
  set north [dict get $groups north]
  set bank [[lindex $north 0] getMaster]
  lassign [master_size $bank] bank_width bank_height
  set pair_channel [channel_width [list $bank $bank] $bank_height]
  set north_width [expr {[llength $north] * $bank_width + [llength $north] / 2 * $pair_channel + $::clock_entry_width}]

  set south_width $::ring_channel_min
  foreach parts [dict get $groups engines] {
    set bin [[lindex [dict get $parts bin] 0] getMaster]
    set staging [[dict get $parts staging] getMaster]
    lassign [master_size $bin] bin_width bin_height
    lassign [master_size $staging] staging_width staging_height
    set south_width [expr {$south_width + 2 * $bin_width + $staging_width \
      + [channel_width [list $bin $bin] $bin_height] + [channel_width [list $staging] $staging_height]}]
  }
  return [list $north_width $south_width]
}

proc band_heights {groups} {
  lassign [master_size [[lindex [dict get $groups north] 0] getMaster]] width north
  set south 0.0
  foreach parts [dict get $groups engines] {
    foreach inst [concat [dict get $parts bin] [dict get $parts staging]] {
      set south [expr {max($south, [lindex [master_size [$inst getMaster]] 1])}]
    }
  }
  return [list [expr {$north + $::north_band_margin}] [expr {$south + $::south_band_margin}]]
}
