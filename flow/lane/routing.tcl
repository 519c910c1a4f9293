# Routing settings of lane

# Route the clock trunks on M6 and M7
# The tree's upper nets cross up to 240 um of the band, and the upper layers
# have about 40% less resistance than M5. The nets at the registers keep the
# lower layers.
set clock_layers M6-M7
