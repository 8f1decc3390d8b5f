# Timer settings of the hand-off's read-back, read by scripts/handoff_readback.tcl before the design

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does. By default
# laypnr times them as switching together, which added 9.7 ps to the AO32 cell _24813_, whose A2
# and A3 share one net, on the worst shift-mode setup path of speed grade 983's top at SS.
set_joint_inputs 0
