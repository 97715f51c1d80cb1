source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_stage 3_1_place_gpl {slow fast}
set_dont_use $kit_dont_use

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

# SETUP REPAIR
# Before the tree a clock net is one unbuffered net, and a path into a clock cell's select pin reads as a
# long data path through it. Repair leaves those cells and nets to the clock tree stage.
foreach cell $clock_cells {
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}
# The fanout limit of 8 leaves serial buffer chains on wide operands after repair_design, and
# placement alone moves slack by some 0.3 ns from run to run. A setup pass here sizes them down.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
remove_rebuffer_chains
detailed_placement
check_placement -verbose
global_connect

# CHECKS
if {[check_macros] + [check_supplies $supply_nets] + ([check_constrained] && $unconstrained_fatal)} {
  error "the placed design fails its checks"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set reports $report_dir/3_place
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
check_setup -verbose > $reports.check_setup.txt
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
puts [format "slow corner setup: WNS %.3f ns, TNS %.3f ns; hold at both corners %.3f ns" $wns $tns $hold]

# FIGURES
set figures [report_utilization $macro_halo]
dict set figures wns $wns
dict set figures tns $tns
dict set figures hold $hold
set figures [dict merge $figures $group_figures]
write_metrics 3_place $figures
save_stage 3_place
