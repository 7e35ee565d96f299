# Floorplan of revision B

# Outline
# The east edge moves west until the cells and macros of revision A's placed
# database fill this share of the core. Height, margins and macros stay.
set utilization_target 0.56

# Highest cell density in the input strip, in percent
set input_strip_density 15

# Revision A's settings check macros against an edge this far west of its
# own. Revision B's edge is its core's.
set revision_b_east_shift 0.0
