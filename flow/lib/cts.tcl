source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_stage 3_place {slow fast}
set_dont_use $kit_dont_use
foreach cell $clock_cells {
  unset_dont_touch [get_cells $cell]
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

# CLOCK TREE
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The port budgets count from the mean clock arrival, which the constraints find only once the tree exists.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
remove_rebuffer_chains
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
set reports $report_dir/4_cts
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports.hold.txt
report_clock_skew > $reports.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set group_figures {}
foreach group {core_clk ref_clk {path delay} asynchronous} {
  set slack [group_slack $group]
  if {$slack ne ""} {
    puts [format "worst setup slack in %s: %.3f ns" $group $slack]
    lappend group_figures "wns_[string map {{ } _} $group]" $slack
  }
}
puts [format "after the tree: setup WNS %.3f ns, TNS %.3f ns; hold %.3f ns" $wns $tns $hold]

set figures [report_utilization $macro_halo]
dict set figures wns $wns
dict set figures tns $tns
dict set figures hold $hold
set figures [dict merge $figures $group_figures]
write_metrics 4_cts $figures
save_stage 4_cts
