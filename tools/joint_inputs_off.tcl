# ======================================================================
# joint_inputs_off.tcl
# Layout timer with joint inputs timed one by one
# ======================================================================

# The layout tool times the inputs of a gate that carry one signal as
# switching together by default, in the timing model writer more often
# than in the block's own times.
set_joint_inputs 0
