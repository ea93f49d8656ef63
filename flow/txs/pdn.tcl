add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so the upper grid meets the lower one where M8
# crosses the M5 straps. the default via arrays above M5 break the cut
# spacing rules of V6 and V8, hence the wider cut pitches, and the stack's
# M6 landing stays under the 0.64 um that M6 allows across its direction
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# banks: M5 straps cross the horizontal M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $bank_halo
add_pdn_stripe -grid banks -layer M5 -width [dict get $strap_bank_m5 width] \
  -spacing [dict get $strap_bank_m5 spacing] -pitch [dict get $strap_bank_m5 pitch] \
  -offset [dict get $strap_bank_m5 offset]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
