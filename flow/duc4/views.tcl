# Hand-off views of duc4
# The lane's timing model of the view's mode and corner is read here, ahead of
# the shared view script, which reads the kit's libraries alone.
set lane_view [expr {$::env(VIEW) eq "abstract" ? "func_ss" : $::env(VIEW)}]
read_liberty $::env(LANE_VIEWS)/lane_$lane_view.lib
source flow/views.tcl
