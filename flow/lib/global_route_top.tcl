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
# An incremental route reroutes only the nets that a repair touched. On the sixth-pass top with Metal2 at
# 0.65, the one after the timing repair ended with overflow (GRT-0116) and wrote no report. Should the one
# after the electrical repair stop so, a full route with congestion allowed writes the report and the state
# is saved before the stage fails.
proc end_incremental_route {step} {
  if {[catch {global_route -end_incremental} message]} {
    puts "incremental route after $step: $message"
    set report $::report_dir/5_1_grt.$step.congestion.rpt
    global_route -congestion_iterations 100 -resistance_aware -allow_congestion -congestion_report_file $report \
      -verbose
    write_db $::build_dir/5_1_grt.congested.odb
    error "the incremental route after $step ends with overflow: $report"
  }
}

# The incremental route after the timing repair can end with overflow where a full route of the same
# database ends without: on the top of f0ec556 (GRT-0116). A full route lays the repaired nets out again
# and loses the repair (setup -0.883 ns after a full route of a sixth-pass top whose repair had ended at
# -0.194 ns), so after one the timing repair runs once more on it. A full route that ends with overflow, or
# a second pass whose incremental route ends so too, stops the stage. On a copy of that top's tree stage the
# second pass ended without overflow at setup -0.582 ns; on the top of dd0da37 its repair, which began at
# -0.861 ns on the full route, stopped in the router (GRT-0228, a horizontal edge usage of 65535 against
# 5100 at (24, 562)).
proc timing_route_ends {} {
  if {![catch {global_route -end_incremental} message]} {
    return 1
  }
  puts "incremental route after repair_timing: $message; full route"
  set report $::report_dir/5_1_grt.repair_timing.congestion.rpt
  if {[catch {global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $report -verbose}]} {
    global_route -congestion_iterations 100 -resistance_aware -allow_congestion -congestion_report_file $report \
      -verbose
    write_db $::build_dir/5_1_grt.congested.odb
    error "the full route after repair_timing ends with overflow: $report"
  }
  return 0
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
source flow/lib/mode_hold.tcl
for {set timing_pass 1} {1} {incr timing_pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -skip_last_gasp {*}$grt_setup_options
  guard_macro_hold
  repair_timing -hold -hold_margin 0.05

  # HOLD IN BYPASS AND SHIFT
  repair_mode_hold $ref_clock_modes -global_routing
  # The modes' constraints read the kit's nominal RC back.
  scale_layer_rc
  detailed_placement
  if {[timing_route_ends]} {
    break
  }
  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt_full_route_$timing_pass
  if {$timing_pass == 2} {
    error "the incremental route after repair_timing ends with overflow in two passes"
  }
}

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
