# Routing settings of duc4

# Leave the ECO's setup repair a margin
# Its repairs are routed afterwards, and on the first four-lane layout with the
# east clock root the new routes took back 1 ps of the repaired slack.
set eco_setup_margin 10.0
