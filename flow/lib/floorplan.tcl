source flow/lib/flow.tcl
source flow/lib/scan.tcl

# NETLIST
read_physical_views
read_timing_views {slow}
read_verilog $build_dir/1_synth.v
link_design $top

# BLOCK FLOORPLAN
source flow/$block/floorplan.tcl

# CHECKS
read_constraints
check_setup -verbose > $report_dir/2_floorplan.check_setup.txt
set figures [report_utilization $macro_halo]
write_metrics 2_floorplan $figures

save_stage 2_floorplan
