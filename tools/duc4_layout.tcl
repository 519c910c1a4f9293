# Layout tool settings of duc4

# Leave out the noise cures at the lanes' pins
# With the lanes' models loaded, repair_design buffers every net into or over
# a lane for sharper edges against switching neighbours, which no limit of
# the specification asks for: about 600 buffers in the strip beside the
# lanes' east edges, where the ECO's routes then overflowed.
set_signoff_parts -noise_cures 0
