# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too: leaves are clustered by eight at most. The trunk gets a
# buffer every 200 um.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -apply_ndr none
