source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 5_1_grt {slow fast}
set_propagated_clock [all_clocks]

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_2_route.drc.rpt -save_guide_updates -verbose 1
save_stage 5_2_route
set report [open $report_dir/5_2_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"

# CHECKS
check_antennas -report_file $report_dir/5_2_route.antenna.txt
if {[check_macros] + [check_supplies $supply_nets]} {
  error "the routed design fails its checks"
}
write_metrics 5_2_route [list violations $violations]
