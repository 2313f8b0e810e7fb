# CLOCK TREES
# IHP's Liberty allows a fanout of 8 on every net, the trees' too, so a leaf buffer takes at most
# 8 sinks. Buffers stand at most 160 um apart, the least spacing that the tree builder accepts
# (40 rows), which keeps the long runs from the west pins to the hub within the slew limit.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 160

# A bound on skew keeps the tree builder from trading skew for slack on data paths, so that the
# packet and alarm registers stay near the mean arrival that the port budgets count from.
set flow(clock_skew) 0.15
