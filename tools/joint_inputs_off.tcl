# The router's timer times inputs of a gate that carry one signal one by one, as the OpenROAD
# timer does, in place of as switching together (its default). Sourced by the correlation probe.
set_joint_inputs 0
