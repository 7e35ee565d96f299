# Placement settings

set place_density 0.55
set port_buffer sg13g2_buf_4
set setup_margin 0.1
