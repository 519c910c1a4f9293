# Routing settings of lane

# Route the clock trunks on M6 and M7
# The tree's upper nets cross up to 240 um of the band, and the upper layers
# have about 40% less resistance than M5. The nets at the registers keep the
# lower layers.
set clock_layers M6-M7

# Leave the ECO's setup repair a margin
# The sign-off command extracts the routes anew, and on the first lane built
# against its clock context it read the reset sequencer's paths 6 ps worse
# than the ECO's own extraction, with 180 ends of rst_div4_sn just missing.
set eco_setup_margin 10.0
