source flow/lib/flow.tcl
source flow/lib/checks.tcl

# Repair runs in a session of its own. After the tree, the session that built it no longer times the core
# clock behind the top's clock mux, while a session that reads the database again does.
# The port budgets count from the mean clock arrival, which the constraints find only once the tree exists.
set clock_tree_built 1
load_stage 4_1_cts {slow fast}
set_dont_use $kit_dont_use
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
