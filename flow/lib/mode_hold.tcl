# The flow's constraints time the PLL clock and bound every crossing without a hold check, so its hold
# repair never sees bypass or shift, where the ring, the reset synchronizers and the core registers run on
# ref_clk as one clock. Hold is repaired again under each of those modes' constraints, and the flow's own
# are read back at the end.

# A mode's SDC can't be read over another's, because OpenSTA adds to what it has and sdc.tcl refuses to
# replace an input delay with a reference pin. clear_sta drops the constraints, the timing graph and the
# parasitics and keeps the network, the libraries and the corners, so sdc.tcl's list of referenced delays
# is emptied with it. The port budgets count from the register nearest the mean arrival with the
# parasitics at hand. Sign-off reads its parasitics first, so they are estimated before a mode's SDC too.
# Without them the bypass budgets counted from a register 0.13 ns later at the fast corner. The flow's own
# SDC is read as load_stage reads it.
proc read_mode_constraints {mode parasitics} {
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
    estimate_parasitics $parasitics
    read_sdc $sdc
    source $::kit_dir/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  guard_macro_hold
  estimate_parasitics $parasitics
}

proc repair_mode_hold {modes parasitics} {
  set_dont_use $::kit_dont_use
  set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  foreach mode $modes {
    read_mode_constraints $mode $parasitics
    set cells [llength [[ord::get_db_block] getInsts]]
    set before [expr {[sta::worst_slack_cmd min] * 1e9}]
    repair_timing -hold -hold_margin 0.05
    set after [expr {[sta::worst_slack_cmd min] * 1e9}]
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
    puts [format "mode hold %s: worst hold %.3f ns before, %.3f ns after, %d cells added" $mode $before $after $added]
  }
  read_mode_constraints flow $parasitics
}
