source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

load_stage 2_floorplan {slow}
set_dont_use $kit_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set port_registers [fix_port_registers $port_register_ports]
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
release_port_registers $port_registers

# TIE CELLS
merge_ties 20.0 8

# SCAN CHAINS
set chain_lengths [stitch_scan]
global_connect

# CHECKS
set errors 0
incr errors [check_macros]
incr errors [check_supplies $supply_nets 0]
if {[check_constrained] && $unconstrained_fatal} {
  incr errors
}
write_metrics 3_1_place_gpl $chain_lengths
save_stage 3_1_place_gpl
if {$errors} {
  error "$errors errors in the checks after global placement"
}
