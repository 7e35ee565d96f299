# Floorplan of revision A

# Outline
# Cells and macros measured after placement fill half of the core at 1.6:1.
# The ring column sets the height.
set core_width 2758.0
set die_margin 10.0

# Zones, from the core's west edge
set ring_column_x 120.0
set centre_street_x 716.0
set factor_column_x 1000.0

# Macros
set ring_channel 185.5
set macro_gap 10.0
set macro_halo 20.0

# Revision B moves the east edge this far west and keeps every macro
set revision_b_east_shift 302.0

# Pins
set core_clock_pin_x 860.0
set pin_spacing 4.2
set pin_free_share 0.125
