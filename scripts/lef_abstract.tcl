# Outline, pins and obstructions of the block's LEF abstract, read with the kit's technology LEF

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $::env(FLOW_TOP)]
if {$master eq "NULL"} {
  puts "read-back: no macro $::env(FLOW_TOP) in $::env(READBACK_LEF)"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set stream [open $::env(READBACK_REPORT) w]
puts $stream "size [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
      puts $stream [format "pin %s %s %s %.4f %.4f %.4f %.4f" [$mterm getName] [$mterm getSigType] $name \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  puts $stream "obstruction [expr {$layer eq "NULL" ? "none" : [$layer getName]}]"
}
puts $stream "abstract done"
close $stream
puts "read-back step lef done"
