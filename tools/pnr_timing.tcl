# laypnr times the inputs of a gate that carry one signal as switching together, and sign-off
# times one input at a time: on the OA331 gates of one read path that was 6 ps more a gate
set_joint_inputs 0
