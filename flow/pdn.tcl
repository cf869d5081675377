# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] supply.tcl]
read_stage 2_4_taps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 via arrays break the V6 spacing rule; a cut pitch of 78 nm keeps them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# SRAM supply pins are M4 stripes, joined by the M5 straps that pass over them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies -floorplanning

write_stage 2_5_pdn
report_stage 2_5_pdn
