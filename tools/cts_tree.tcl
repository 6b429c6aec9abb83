# ============================================================================
# cts_tree.tcl  Clock tree call with the tree builder's own options
# ============================================================================

# Latencies set on the memory clock pins are built as skew and then
# removed (-latency_as_skew). The skew limit stops the builder from
# spending more skew on timing than the port registers allow.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -no_inverters \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -max_skew 25 \
    -apply_ndr half \
    -latency_as_skew
