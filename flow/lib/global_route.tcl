source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 4_cts {slow fast}
set_dont_use $kit_dont_use
# As in the tree's hold repair, the shortest delay cell only.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

# ELECTRICAL AND TIMING REPAIR
# The router follows every change of the resizer, and the legalizer's moves inside an incremental pass.
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -skip_last_gasp {*}$grt_setup_options
remove_rebuffer_chains
guard_macro_hold
repair_timing -hold -hold_margin 0.05

# HOLD IN THE MODES THAT RUN THE CORE REGISTERS ON REF_CLK
if {[info exists ref_clock_modes] && [llength $ref_clock_modes] > 0} {
  source flow/lib/mode_hold.tcl
  repair_mode_hold $ref_clock_modes -global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.repair_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt.antenna.txt
global_connect

# CHECKS
if {[check_macros] + [check_supplies $supply_nets] + ([check_constrained] && $unconstrained_fatal)} {
  error "the design fails its checks after global routing"
}

# TIMING
estimate_parasitics -global_routing
write_metrics 5_1_grt [report_stage_timing 5_1_grt]
write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt
