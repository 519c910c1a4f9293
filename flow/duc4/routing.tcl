# Routing settings of duc4

# Leave the ECO's setup repair a margin
# Its repairs are routed afterwards, and on the first four-lane layout with the
# east clock root the new routes took back 1 ps of the repaired slack.
set eco_setup_margin 10.0

# Repair the slew that the ECO's own routes leave
# On the first layout on the lane of run lane-4, one repair buffer's net came
# out of the ECO's routes 10 ps over its slew limit.
set eco_mend_electrical 1
