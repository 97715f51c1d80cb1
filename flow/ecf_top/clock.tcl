# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too: leaves are clustered by eight at most, and the trunk
# gets a buffer every 100 um. The builder's own use of the bands' insertion delay split the solver's
# registers into gated ones at 5.8 ns and free ones at 2.5 ns, so the bands are balanced after the tree
# (flow/lib/balance.tcl) and the builder leaves insertion delay aside.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -apply_ndr none -no_insertion_delay
