# The layout tool times the inputs of a gate that carry one signal as
# switching together, and the sign-off timer one at a time. The hand-off
# models and the flat timing they are held to take the sign-off rule.
set_joint_inputs 0
