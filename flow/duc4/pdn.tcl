# Power grid of duc4

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under the rows of the U, M5 to M7 straps that take them
# up, and the M8 and M9 mesh over the whole die, which carries the block's
# supply pins. The lanes block M1 to M7, so the lower straps stop at their
# edges and only the mesh crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias on the upper straps
# The deck wants 45 nm between V6 cuts, where pdngen packs them 34 nm apart,
# and the V8 arrays break the GDS wire check at their default pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane grid
# A lane's supply pins are its M7 straps. The mesh's M8 straps cross them and
# are dropped onto them wherever they meet.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M7 M8}

# Memory grids
# The memories' supply pins are M4 strips, fed only where M5 straps cross
# them. Over the output buffers, which draw 2 mW each, the M5 straps are eight
# times as dense as in the core, and over the ramp tables four times.
define_pdn_grid -name output_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid output_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_connect -grid output_buffers -layers {M4 M5}
add_pdn_connect -grid output_buffers -layers {M5 M6}

define_pdn_grid -name ramp_tables -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ramp_tables -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid ramp_tables -layers {M4 M5}
add_pdn_connect -grid ramp_tables -layers {M5 M6}

pdngen
