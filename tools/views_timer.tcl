# INPUTS SWITCHING TOGETHER
# laypnr times the inputs of a gate that carry one signal as switching
# together. On the APB decode that put 8.8 ps on the setup arcs of
# s_apb_paddr[5] and s_apb_pwrite at SS, and took 5.6 ps off the hold arc of
# n_apb_pready, against OpenSTA, which sign-off and check-views run. The
# views are written with that model off, so that their arcs are sign-off's.
set_joint_inputs 0
