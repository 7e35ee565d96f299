# Global route

# Each layer keeps 30 % of its tracks out of the global route's reach. IHP's
# detailed routing then finishes in about a third of the time.
set route_layer_adjustment 0.3

# Repair on the routes' parasitics
set slew_margin 10
set setup_margin 0.1
set hold_margin 0.1
