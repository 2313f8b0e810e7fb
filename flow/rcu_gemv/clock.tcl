# TREE
# The kit's Liberty allows a fanout of 8 on every net, clock nets too, so a leaf buffer takes at
# most 8 sinks. No buffer distance is given: with 160 um the tree grew to 16 levels and 1.9 ns of
# latency at the slow corner, against 5 levels and 0.9 ns without.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
set flow(clock_fanout) 8

# The skew bound keeps the tree builder from spending skew on data paths, which would move the
# port registers away from the mean arrival that the port budgets count from.
set flow(clock_skew) 0.15
