# Placement

set place_density 0.55
set port_buffer sg13g2_buf_4

# Repair
set slew_margin 10
set setup_margin 0.1
