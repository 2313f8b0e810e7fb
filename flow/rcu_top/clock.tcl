# CLOCK TREES
# IHP's Liberty allows a fanout of 8 on every net, the trees' too, so a leaf buffer takes at most
# 8 sinks. No buffer distance is given: the tree builder buffers the long runs from the west pins
# itself, and a distance made the partition's tree twice as deep. The cell update's clock gates
# each drive one 16-bit word whose bits lie in their bit slices, spread over up to 800 um of the
# hub's height. Leaf clusters of at most 60 um split such a word into up to ten leaves behind
# another level, and two or three of each gate's nets then crossed the hub beside the state
# memory pairs (the routed hub needed 72.5% of its tracks). With clusters of up to 150 um, 133
# clock nets instead of 166 crossed the worst line, and the routed hub needed 69.4%.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 150
set flow(clock_fanout) 8

# The partitions' clock pins are sinks with the insertion delay that their timing views give (about
# 0.9 ns at slow), and the tree builder balances them against the top's own registers. A bound on
# skew keeps it from trading skew for slack on data paths, so that the packet and alarm registers
# stay near the mean arrival that the port budgets count from.
set flow(clock_skew) 0.15
