# Clock tree

# IHP's Liberty limits every output to a fanout of 8, clock nets included
set clock_cluster_size 8
set clock_max_skew 0.1

# Repair
# Hold into the SRAMs' data and address pins needs about 1 ns at the slow corner.
set slew_margin 10
set setup_margin 0.1
set hold_margin 0.1
