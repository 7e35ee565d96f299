# Floorplan of revision A

# Outline
# The width is fixed from the measured area at RTL freeze; the ring column sets the height.
set core_width 2500.0
set die_margin 10.0

# Zones, from the core's west edge
set ring_column_x 120.0
set centre_street_x 716.0
set factor_column_x 1000.0

# Macros
set ring_channel 145.0
set macro_gap 10.0
set macro_halo 20.0

# Revision B moves the east edge this far west and keeps every macro
set revision_b_east_shift 270.0

# Pins
set core_clock_pin_x 860.0
set pin_spacing 4.2
set pin_free_share 0.125
