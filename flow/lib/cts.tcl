source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

load_stage 3_place {slow fast}
set_dont_use $kit_dont_use
foreach cell $clock_cells {
  unset_dont_touch [get_cells $cell]
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

# CLOCK TREE
# A trial run may name other tree settings in CLOCK_TCL.
if {[info exists ::env(CLOCK_TCL)]} {
  source $::env(CLOCK_TCL)
} else {
  source flow/$block/clock.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# The tree's root buffer sits amid its sinks. A buffer at each clock pin keeps the long wire to it off
# the port, whose driver the constraints model as a small buffer.
foreach port $clock_ports {
  set location [port_xy $port]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net $port -buffer_cell sg13g2_buf_16 -buffer_name ${port}_pin_buffer -net_name ${port}_pin \
    -location [list [expr {[lindex $location 0] / double($dbu) + 6.0}] [expr {[lindex $location 1] / double($dbu)}]]
}
detailed_placement

# The port budgets count from the mean clock arrival, which the constraints find only once the tree exists.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
remove_rebuffer_chains
# Hold repair takes the shortest delay cell. On the band's port registers the hold window at the fast
# corner is narrower than what the longer cells add at the slow corner, where the pin budget has no room.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

# CHECKS
if {[check_macros] + [check_supplies $supply_nets] + ([check_constrained] && $unconstrained_fatal)} {
  error "the design fails its checks after the clock tree"
}

# TIMING
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts.skew.txt
write_metrics 4_cts [report_stage_timing 4_cts]
save_stage 4_cts
