# Metal-only ECO of revision nve_revb_eco1

# Metal4 and Metal5 are closed to the change's global routes, so that its
# guides keep to Metal1 to Metal3. The detailed router still leads some of the
# change's nets up to Metal5 round the crowded ring channel.
set eco_closed_layers {Metal4 Metal5}

# Loads on one net, at the Liberty's fanout limit, for the scan enable that a
# taken flop joins
set eco_max_fanout 8
