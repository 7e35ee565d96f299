# ECO on the routed database

# Clock trim
# Leaf nets of core_clk whose sinks all arrive more than this before the
# latest sink get a copy of their driver at the sinks' centre, which delays
# them by about 0.1 ns at the slow corner. It stays below the 150 ps target,
# because extraction after the change moves arrivals by a few ps.
set clock_trim_window 0.140
