# laypnr: time each input of a gate on its own, as the Liberty tables and the
# sign-off timer do. By default laypnr times inputs of one gate that carry one
# signal as switching together, which shortens some full adders' carry arcs
# at FF (help set_joint_inputs).
set_joint_inputs 0
