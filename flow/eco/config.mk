# METAL-ONLY CHANGE
# Release 2.2 rewires spares on the routed 2.1 database. A touched net whose pins span more than
# ECO_LONG_NET_UM (half perimeter) is routed on ECO_LONG_LAYERS, one layer for each direction: on
# M2 and M3 the 1 GHz grade misses by about 75 ps (specification, Sizing case F2).
export ECO_LONG_NET_UM = 40
export ECO_LONG_LAYERS = M4 M5
export ECO_THREADS     = 8
