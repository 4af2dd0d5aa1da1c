# ------------------------------------------------------------------
# clock_tree.tcl      Clock tree with laypnr's skew bound
# ------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless it is bounded, and
# the partition has 0.6 ns of skew over both levels.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew $clock_max_skew
