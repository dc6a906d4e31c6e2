# INPUTS SWITCHING TOGETHER
# laypnr times the inputs of a gate that share a startpoint as switching
# together, which sign-off's OpenSTA does not. On the CORDIC carry chains it
# added 11 to 15 ps to a MAJx2 arc, and the gates it picks depend on the
# instance name: the block alone had 19.9 ps of setup slack at SS, and the
# same netlist named g_copy[0].u_txpc 3.5 ps. The flat check times with the
# model off, as sign-off does, and turns it on for one figure only.
proc joint_switching {state} {
  set_joint_inputs $state
}

joint_switching 0
