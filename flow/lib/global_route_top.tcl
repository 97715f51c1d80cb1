source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 4_cts {slow fast}
set_dont_use $kit_dont_use
# As in the tree's hold repair, the shortest delay cell only.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_propagated_clock [all_clocks]

# WIRE CAPACITANCE AT EACH CORNER
# The kit's layer RC is one nominal figure for every corner, while sign-off times the slow corner with the
# extracted capacitance scaled by 1.12 and the fast corner with it scaled by 0.88 (flow/lib/eco_round.tcl).
# On the third-pass top, the nominal extraction of the routed nets over 40 fF came out at a median of 1.03
# to 1.12 times their global-route estimate (90th percentile 1.33 to 1.41), and the nets behind the worst
# routed paths up to 1.7 times: setup read -0.097 ns on the estimate and -1.012 ns routed. Read again with
# the layers' capacitance scaled by 1.25 at the slow corner, that global-route database read -1.064 ns.
# The stage times and repairs on the layers' capacitance scaled by these factors; TopMetal1, which the
# kit's RC file leaves out, is given its LEF figures.
set route_cap_scale {slow 1.25 fast 0.88}
proc scale_layer_rc {} {
  set file [open $::kit_dir/setRC.tcl]
  set text [read $file]
  close $file
  set layers [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $text]
  if {[llength $layers] != 4 * 5} {
    error "expected five layers in the kit's RC file, found [expr {[llength $layers] / 4}]"
  }
  set tech [ord::get_db_tech]
  set top_layer [$tech findLayer TopMetal1]
  set width [expr {[$top_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  # Ohm per square over the width in um gives Ohm per um, which set_layer_rc takes in kOhm.
  set top_r [expr {[$top_layer getResistance] / $width / 1000.0}]
  set top_c [expr {$width * [$top_layer getCapacitance] + 2 * [$top_layer getEdgeCapacitance]}]
  dict for {corner scale} $::route_cap_scale {
    foreach {- layer r c} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    set_layer_rc -corner $corner -layer TopMetal1 -resistance $top_r -capacitance [expr {$top_c * $scale}]
  }
}
scale_layer_rc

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
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.repair_design.rpt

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
