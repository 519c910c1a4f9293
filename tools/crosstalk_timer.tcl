# Crosstalk term of the flat timing

# Turn the switching-neighbour term on or off
# crosstalk_term, set by the caller, is 1 for on and 0 for off. laypnr
# counts switching neighbours only under set_signoff_aim, whose -coupling 2
# is its usual factor. The aim's other factors are held at 1 and its fitted
# terms and tree following are left out, so that with the crosstalk part off
# the timer reads exactly as without the aim.
if {![info exists crosstalk_term] || $crosstalk_term ni {0 1}} {
  error "crosstalk_term must be 0 or 1"
}
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling 2
set_signoff_parts -follow_tree 0 -fitted_terms 0 -crosstalk_terms $crosstalk_term
