# ECO on the routed database

# Clock trim
# Leaf nets of core_clk whose sinks all arrive more than this before the
# latest sink get a copy of their driver at the sinks' centre, which delays
# them by about 0.1 ns at the slow corner. It stays below the 150 ps target,
# because extraction after the change moves arrivals by a few ps.
set clock_trim_window 0.140

# Antennas
# Margin below the allowed ratios, in percent. Sign-off adds a ratio of about
# 110 on Metal2 to nets into the SRAMs' pins that our router's check does not
# count, so those nets must stay under about 90 of the 200 allowed.
set eco_antenna_margin 55
