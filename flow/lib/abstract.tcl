source flow/lib/flow.tcl

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
set out_dir $build_dir/abstract
file mkdir $out_dir

# The constraints leave the clock ports' driving cell out of a view, so that it is not counted into every arc.
set ecf_views 1
# A level may write its view in a constraint mode of its own (flow/ecf_top/setup.tcl).
if {[info exists view_mode]} {
  set ecf_mode $view_mode
}
set clock_tree_built 1
load_stage $source_stage [list $corner]
set_propagated_clock [all_clocks]

# TIMING VIEW
# The view carries sign-off's parasitics of its corner, so that the fast view is not slowed by the nominal RC.
if {[file exists $build_dir/$source_stage.spef]} {
  read_scaled_spef $build_dir/$source_stage.spef [list $corner]
} else {
  estimate_parasitics -placement
}
set view $out_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view
if {[info exists view_clock_output]} {
  exec python3 flow/bin/clock_output_arc.py $view $view {*}$view_clock_output
}

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
