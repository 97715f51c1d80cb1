# The flow's constraints time the PLL clock and bound every crossing without a hold check, so its hold
# repair never sees bypass or shift, where the ring, the reset synchronizers and the core registers run on
# ref_clk as one clock. Hold is repaired again under each of those modes' constraints, and the flow's own
# are read back at the end.

# OpenSTA appends to the constraints it has, and sdc.tcl refuses to replace an input delay with a
# reference pin, so a mode's SDC can't be read over another. clear_sta drops every constraint with the
# timing graph and keeps the network, the libraries and the corners. sdc.tcl's list of referenced input
# delays then names delays that no longer exist, and is emptied with them.
proc read_mode_constraints {mode} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  unset -nocomplain ::ecf_mode
  if {$mode eq "flow"} {
    read_constraints
  } else {
    set sdc "[file rootname [lindex $::sdc_files 0]]_$mode.sdc"
    if {![file exists $sdc]} {
      error "no constraints for mode $mode ($sdc)"
    }
    read_sdc $sdc
    source $::kit_dir/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  guard_macro_hold
  estimate_parasitics -placement
}

proc repair_mode_hold {modes} {
  set_dont_use $::kit_dont_use
  set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  foreach mode $modes {
    read_mode_constraints $mode
    set cells [llength [[ord::get_db_block] getInsts]]
    set before [expr {[sta::worst_slack_cmd min] * 1e9}]
    repair_timing -hold -hold_margin 0.05
    set after [expr {[sta::worst_slack_cmd min] * 1e9}]
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
    puts [format "mode hold %s: worst hold %.3f ns before, %.3f ns after, %d cells added" $mode $before $after $added]
  }
  read_mode_constraints flow
}
