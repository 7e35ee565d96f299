# Global route

# Each layer keeps 30 % of its tracks out of the global route's reach. IHP's
# detailed routing then finishes in about a third of the time.
set route_layer_adjustment 0.3

# Repair on the routes' parasitics
set slew_margin 10
set setup_margin 0.1
set hold_margin 0.1

# Balance of core_clk's taps
# Corrections to the estimates in ns per um of each tap's horizontal leg and
# of its height above the core's south edge, and a factor on its leaf tree,
# fitted by make clock-split to both revisions' layouts of release 1.1
set balance_leg_delay 0.0000297
set balance_height_delay -0.0000248
set balance_leaf_factor 1.033
