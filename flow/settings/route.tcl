# Detailed route

# Antennas
# The margin below the allowed ratios, in percent, holds for the repair on the
# global routes and for the ECO's on the detailed routes. On a routed block
# our check reads at least sign-off's ratio on every pin above 30 % of the
# limit, and sign-off read at most 6.3 % of the limit more than ours anywhere
# (low ratios on Metal1 beside a driver), so 10 % covers the difference.
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Plain fill only, since IHP's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# TopMetal1 carries only the grid, and TopMetal2 belongs to the chip
set route_bottom_layer Metal1
set route_top_layer Metal5

# Width of the Metal1 routing blockage round each SRAM, in um
set macro_metal1_keep_out 0.3

# Extraction, with the spread of the common settings
set extraction_rules $platform/IHP_rcx_patterns.rules

# Repair on the extracted parasitics
# Hold into the SRAMs' data pins is the closest, and 30 ps of margin was seen
# to leave nothing at sign-off.
set setup_margin 0.05
set hold_margin 0.08

# Balance of core_clk's taps on the extraction. Each round routes the
# changed nets and extracts again, so only a few are run. A pad added on the
# routed wires was seen to cost more than the standing pads did, so a single
# pad goes in only where the standing pads' delay fits.
set route_balance_rounds 3
set route_trim_steps 6
set route_pad_margin 1.0
