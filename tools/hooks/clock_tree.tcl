# Clock trees by laypnr's builder, which the design's tree stage sources
# The kit's fanout limit of 8 binds the leaves. laypnr's -max_skew keeps the
# builder from spending skew on data paths, well inside the 0.6 ns limit.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none
