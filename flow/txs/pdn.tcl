add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# each layer from M5 up meets the next one where they cross. the default
# via arrays above M6 break the deck's cut spacing, hence the wider pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# banks: M5 straps cross the horizontal M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $bank_halo
add_pdn_stripe -grid banks -layer M5 -width [dict get $strap_bank_m5 width] \
  -spacing [dict get $strap_bank_m5 spacing] -pitch [dict get $strap_bank_m5 pitch] \
  -offset [dict get $strap_bank_m5 offset]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# pdngen drops a via that it cannot place and goes on, which leaves a strap
# unfed, so the floorplan stops on any
set failed_vias $stage_dir/failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "pdn: grid vias that could not be placed are listed in $failed_vias"
}
