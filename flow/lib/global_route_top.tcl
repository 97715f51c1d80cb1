source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 4_cts {slow fast}
set_dont_use $kit_dont_use
# As in the tree's hold repair, the shortest delay cell only.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_propagated_clock [all_clocks]

# WIRE CAPACITANCE AT EACH CORNER
# The layers' capacitance is scaled per corner as the level's setup asks (flow/lib/route_rc.tcl).
source flow/lib/route_rc.tcl
scale_layer_rc

# INCREMENTAL ROUTES
# global_route -end_incremental takes the router's settings from its own flags, as a full route does: without
# them an incremental route runs 50 congestion iterations and assigns layers without regard to resistance.
# Each incremental route here is given the full route's flags, and congestion is allowed. Without
# -allow_congestion, the incremental route after the timing repair stopped with overflow (GRT-0116) on the
# tops with antenna diodes, and a router so stopped was left in a state that crashed the next incremental
# step (GRT-0228, or signal 11 in endIncremental); a full route in its place lost the repair (setup -0.883 ns
# after a full route of the top of b8750c9, whose repair had ended at -0.194 ns). With it, the same route on
# the same database left no congestion marker. The router's congestion markers after each incremental route
# are counted, printed and written to the stage's metrics.
set incremental_route_options {-congestion_iterations 100 -resistance_aware -allow_congestion}
set incremental_overflow {}

proc end_incremental_route {step} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category != "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set report $::report_dir/5_1_grt.$step.congestion.rpt
  file delete -force $report
  global_route -end_incremental {*}$::incremental_route_options -congestion_report_file $report
  set category [$block findMarkerCategory "Global route"]
  set count [expr {$category == "NULL" ? 0 : [$category getMarkerCount]}]
  puts "incremental route after $step: $count congested gcells in the router's markers"
  lappend ::incremental_overflow $step $count
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Resistance-aware layer assignment took the top's setup before repair from -1.419 to -0.713 ns
# (TNS -433 to -136 ns): the solver's long nets leave the thin lower metals.
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $report_dir/5_1_grt.congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

# ELECTRICAL AND TIMING REPAIR
# The router follows every change of the resizer, and the legalizer's moves inside an incremental pass.
# The worst routed paths of the third-pass top ran through single-drive cells on nets of 0.05 to 0.14 pF,
# whose slews of 0.6 to 0.9 ns on the estimate passed the flow's bound of 1.0 ns and reached 1.35 ns routed.
# Here the top bounds slew at 0.7 ns, so that such nets get a stronger driver or a buffer before routing.
set flow_max_slew 0.7
repair_electrical
global_route -start_incremental
detailed_placement
end_incremental_route repair_design

# Removing buffers with the global routes in place crashes the router's net callbacks
# (GlobalRouter::removeNet, signal 11), inside an incremental route or not, so the top keeps its rebuffer
# chains at this stage.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -skip_last_gasp {*}$grt_setup_options
guard_macro_hold
repair_timing -hold -hold_margin 0.05

# HOLD IN BYPASS AND SHIFT
source flow/lib/mode_hold.tcl
repair_mode_hold $ref_clock_modes -global_routing
# The modes' constraints read the kit's nominal RC back.
scale_layer_rc
detailed_placement
end_incremental_route repair_timing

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
set figures [report_stage_timing 5_1_grt]
foreach {step count} $incremental_overflow {
  dict set figures congested_gcells_$step $count
}
write_metrics 5_1_grt $figures
write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt
