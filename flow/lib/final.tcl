source flow/lib/flow.tcl
source flow/lib/checks.tcl

set clock_tree_built 1
load_stage 5_4_eco {slow fast}
set_propagated_clock [all_clocks]

# NAMES
# The SPEF writer escapes the brackets in the names of the scan ports' buffers and their nets, which its
# reader then fails to match. Those names lose their brackets.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\](_buffer)$} [$inst getName] -> port bit suffix]} {
    $inst rename "${port}_${bit}${suffix}"
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\](_buffer)$} [$net getName] -> port bit suffix]} {
    $net rename "${port}_${bit}${suffix}"
  }
}

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.logic.v

# EXTRACTION
# One extraction with the kit's nominal rules serves both corners here. Sign-off extracts each corner again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# TIMING
report_clock_skew > $report_dir/6_final.skew.txt
write_metrics 6_final [report_stage_timing 6_final]
