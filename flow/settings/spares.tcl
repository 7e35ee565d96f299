# Spare cells

# Every clock region is cut into boxes of at most this size, with a cluster at
# the middle of each, and every register must then have a cluster within the
# reach (Manhattan, from its origin to the cluster's middle)
set spare_box 220.0
set spare_reach 250.0

# Gates of one cluster, with their counts
set spare_gates {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand2b_1 1 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_buf_2 1
}

# Flops of one cluster on the ungated core_clk, and of the cluster beside the
# register ring node on ring_clk. They are scan flops like every other, so
# that an ECO can stitch the one it takes into a chain.
set spare_flop sg13g2_sdfrbpq_1
set spare_core_flops 2
set spare_ring_flops 4
set spare_ring_node u_ring_node

# Clusters keep clear of the street's centre line, where the trunk's buses run
set spare_street_clearance 40.0

# Inputs on one tie cell, at the Liberty's fanout limit
set spare_tie_fanout 8
