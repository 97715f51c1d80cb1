# PLL OUTPUT BUFFER
# The PLL's output reached the clock mux over 1.3 mm of wire, 208 fF against its 100 fF, so a buffer sits at
# its pin. The resizer finds no driver on a macro's output, so the buffer goes in front of every load.
set pll_pin [[ord::get_db_block] findITerm u_pll/CLK_OUT]
set pll_box [$pll_pin getBBox]
set pll_loads {}
foreach load [[$pll_pin getNet] getITerms] {
  if {[$load isInputSignal]} {
    lappend pll_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net [[$pll_pin getNet] getName] -load_pins $pll_loads -buffer_cell sg13g2_buf_16 \
  -buffer_name pll_clock_buffer -net_name pll_clock_buffered \
  -location [list [expr {[$pll_box xMin] / double($dbu)}] [expr {[$pll_box yMin] / double($dbu)}]]

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too: leaves are clustered by eight at most, and the trunk
# gets a buffer every 100 um. The builder's own use of the bands' insertion delay split the solver's
# registers into gated ones at 5.8 ns and free ones at 2.5 ns, so the bands are balanced after the tree
# (flow/lib/balance.tcl) and the builder leaves insertion delay aside.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -apply_ndr none -no_insertion_delay
