source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 5_2_route {slow fast}
set_propagated_clock [all_clocks]

# ANTENNA REPAIR
# Long routed nets can still break the antenna rules. The fill cells make way for the diodes, the router
# reroutes what changed, and the round repeats while violations remain.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 0
while {[check_antennas -report_file $report_dir/5_3_route.antenna_$rounds.txt] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/5_3_route.drc.rpt -save_guide_updates -verbose 1
  incr rounds
}
puts "antenna repair: $rounds rounds"
save_stage 5_3_route

# CHECKS
set violations 0
if {[file exists $report_dir/5_3_route.drc.rpt]} {
  set report [open $report_dir/5_3_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detailed route: $violations violations"
set antennas [check_antennas -report_file $report_dir/5_3_route.antenna.txt]
if {[check_macros] + [check_supplies $supply_nets]} {
  error "the routed design fails its checks"
}
write_metrics 5_3_route [list violations $violations antenna_nets $antennas rounds $rounds]
