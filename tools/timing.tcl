# ============================================================================
# timing.tcl : timer settings of the layout tool for every stage
# ============================================================================

# The platform's own file, which this one replaces, keeps its warnings quiet.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Under a case analysis the layout tool times inputs of one gate that follow
# one signal as switching together, which read the kernel's carry chains up
# to 157 ps slower than sign-off's timer. Sign-off times each arc alone, and
# so does the flow.
set_joint_inputs 0
