# the outline of the RTL freeze
# It was sized at the freeze for 54% of the synthesized area at an aspect of
# about 1.6 (specification, Outline), and later RTL keeps it, so the starting
# utilization falls with the cell area. The row count is a multiple of 8, which
# keeps the core top on the M4 pitch, so the bank pins, flush with the north
# edge, land on tracks.
set block [ord::get_db_block]
set cell_area 0.0
set bank_area 0.0
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of is_bank]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 4} {
  error "floorplan: expected four $bank_master instances, found [llength $banks]"
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), aspect %.2f" \
  $core_width $core_height $core_rows $core_sites [expr {$core_width / $core_height}]]
puts [format "floorplan: cells %.1f um2 and banks %.1f um2 take %.1f%% of the core" \
  $cell_area $bank_area [expr {100 * ($cell_area + $bank_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# bank cluster
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set west_x [expr {$core_x0 + $site_width * round(($bank_west_x - $core_x0) / $site_width)}]
set east_x [expr {$core_x0 + $site_width * round(($west_x + $bank_width + $bank_channel - $core_x0) / $site_width)}]
set north_y [expr {$core_y1 - $bank_height}]

# the banks of a pair stand apart by whole M4 pitches and rows, so the pins
# at the ends of each pin edge keep their spacing to the other bank
set south_y [expr {$north_y - $bank_height - $bank_gap}]
set cluster [list \
  [lindex $banks 0] $west_x $north_y MY \
  [lindex $banks 1] $west_x $south_y MY \
  [lindex $banks 2] $east_x $north_y R0 \
  [lindex $banks 3] $east_x $south_y R0]
foreach {inst x y orient} $cluster {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# the banks lie in the core, apart, on the manufacturing grid
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach {inst x y orient} $cluster {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0]
      || [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# rows, taps and keep-outs
tapcell -distance 24 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width 14

# pins where release 1.0 placed them, by edge as the specification has them,
# so that a parent keeps its abstract
source $flow_root/$design/pins.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place in pins.tcl"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
