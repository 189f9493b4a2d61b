# Timer settings for sign-off correlation

# Time the inputs of a gate one at a time
set_joint_inputs 0
