# Timer settings of the flat checks

# Time the inputs of a gate one at a time
# laypnr's timer by default counts the inputs of a gate that carry one signal
# as switching together. The sign-off command's timer takes them one by one,
# and the flat checks stand in for its timing of the whole hierarchy.
set_joint_inputs 0
