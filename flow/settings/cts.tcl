# Clock trees

# Trunk of core_clk
# Every trunk cell is one strong buffer, so that pads and branches scale
# alike from corner to corner.
set trunk_buffer sg13g2_buf_16

# Pads, with the delay first assumed for each at the slow corner
set pad_buffers {sg13g2_buf_2 0.13 sg13g2_buf_16 0.10}
set trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set hub_fanout 8
set leg_piece 600.0
set street_thirds 3
set balance_rounds 12
set trim_steps 4
set bulk_share 0.7
set trim_tolerance 0.010

# Leaf trees under the taps
# IHP's Liberty limits every output to a fanout of 8, clock nets included
set clock_cluster_size 8
set leaf_buffer sg13g2_buf_8
set leaf_max_skew 0.05

# Repair
# Hold into the SRAMs' data and address pins needs about 1 ns at the slow corner.
set slew_margin 10
set setup_margin 0.1
set hold_margin 0.1
