# ============================================================================
# view_timing.tcl : laypnr session of a timing view or its correlation
# ============================================================================

# laypnr times a gate whose inputs carry one signal as switching together,
# and marks the outputs behind such gates in a written model, which a reader
# then takes early: s_axi_rvalid's hold arc came out 16.7 ps early at SS in
# release 2.0. Sign-off and a top's timer time those inputs one by one, so
# the views and both sides of their correlation are timed that way.
set_joint_inputs 0
source $::env(VIEW_SCRIPT)
