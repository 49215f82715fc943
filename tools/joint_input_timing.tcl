# The layout tool's own rule: inputs of a gate that carry one signal switch
# together. Only the measurement of that rule against the models uses it.
set_joint_inputs 1
