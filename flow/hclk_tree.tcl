# hclk tree

# Build hclk from buf_8 and buf_16 alone. Most of its registers sit behind the snapshot gate, whose own tree takes
# about 0.69 ns at the slow corner, so the median is set by how early the root reaches that gate. Given buf_2 and
# buf_4 as well, the tree builder fed that gate through two single-load buffers once it lay some 300 um from the
# middle of hclk's other sinks, and padded every other branch to match (0.19 ns later on release 1.1's placement).
set hclk_tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets [$hclk_net getName] -buf_list $hclk_tree_buffers -no_inverters \
    -sink_clustering_size $clock_tap_leaf_size -max_skew $clock_max_skew
