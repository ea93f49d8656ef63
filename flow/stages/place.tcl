set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage place
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage floorplan
flow_hook place

# the scan enable net is kept out of the placer's own repair and buffered by
# repair_design below. it has no timing in this mode, and the placer gave it
# a tree of inverter pairs 21 levels deep (1,538 cells) where repair_design
# builds about 800 buffers
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $scan_enable_net
source $flow_root/$design/scan_stitch.tcl

# the constraints name the lockup latch, which exists only from here on
read_constraints 0

estimate_parasitics -placement
buffer_ports

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# the SLVT share stays under the limit, so the repair runs again on the paths
# that the swap back to LVT made late
limit_flavour $fast_flavour $slow_flavour $fast_share $flavour_margin
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs $buffer_cell
detailed_placement
check_placement

# every supply pin, the new cells' too, on a grid in one piece
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt]} {
    error "place: supply net $net is not connected"
  }
}

save_stage
estimate_parasitics -placement
report_stage
