# Gates whose inputs carry one signal are timed one input at a time, as sign-off and any reader of a Liberty model
# time them. Taken as switching together, the model writer bounds the clock-to-output arcs of every output behind
# such a gate (ahb_hrdata, up to 46 ps late at SS), and no table can carry the effect on the other ports.
set_joint_inputs 0
