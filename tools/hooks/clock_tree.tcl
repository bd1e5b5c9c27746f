# Clock trees by laypnr's builder, which the design's tree stage sources;
# reads tree_buffer and leaf_buffer
# The kit's fanout limit of 8 binds the leaves. laypnr's -max_skew keeps the
# builder from spending skew on data paths, well inside the 0.6 ns limit, and
# its -no_inverters keeps the tree to the two buffers.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none -no_inverters \
  -root_buf $tree_buffer -tree_buf $tree_buffer -sink_clustering_buffer $leaf_buffer
