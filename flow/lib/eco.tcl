source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 5_3_route {slow fast}
set_dont_use $kit_dont_use
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_propagated_clock [all_clocks]
source flow/lib/scan_names.tcl

# EXTRACTED PARASITICS
# The kit's nominal rules serve both corners. Sign-off extracts each corner again, about 11% apart.
exec env EXTRACT_STAGE=5_3_route EXTRACT_SPEF=$build_dir/5_3_route.spef \
  openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/5_3_route.spef
report_stage_timing 5_4_eco_before

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Fill makes way for new cells. The resizer times the nets that it changes on global routes and the rest
# on the extracted parasitics.
remove_fillers
global_route -start_incremental
repair_electrical
guard_macro_hold
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.05 -skip_last_gasp

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each net with a new, resized or moved cell is routed again.
set changed_insts 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_insts new, resized or moved cells, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_4_eco.congestion.rpt

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas -report_file $report_dir/5_4_eco.antenna_$rounds.txt] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/5_4_eco.drc.rpt -save_guide_updates -verbose 1
  incr rounds
}
save_stage 5_4_eco

# CHECKS
set report [open $report_dir/5_4_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations, antenna repair: $rounds rounds"
set antennas [check_antennas -report_file $report_dir/5_4_eco.antenna.txt]
if {[check_macros] + [check_supplies $supply_nets]} {
  error "the design fails its checks after the ECO"
}

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
read_spef $build_dir/5_4_eco.spef
write_metrics 5_4_eco [dict merge [report_stage_timing 5_4_eco] [list violations $violations antenna_nets $antennas]]
