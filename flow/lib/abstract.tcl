source flow/lib/flow.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
set out_dir $build_dir/abstract
file mkdir $out_dir

# The constraints leave the clock ports' driving cell out of a view, so that it is not counted into every arc.
set ecf_views 1
set clock_tree_built 1
load_stage $source_stage [list $corner]
set_propagated_clock [all_clocks]

# TIMING VIEW
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
