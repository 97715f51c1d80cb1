source flow/lib/flow.tcl
source flow/lib/scan.tcl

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
# A clock that a macro drives may get a buffer at the macro's pin here (clock_source_pins). The top's PLL
# output, which reached the clock mux over 1.3 mm of wire (208 fF against the PLL's 100 fF), gets its own in
# flow/ecf_top/clock.tcl.
foreach pin $clock_source_pins {
  buffer_clock_pin $pin sg13g2_buf_16
}
detailed_placement
save_stage 4_1_cts
