# =============================================================================
# layout_hooks.tcl : laypnr settings added to every layout step
# =============================================================================
# Sourced by flow/common/layout_setup.tcl after the constraints.

# Reports and repairs read the placement as sign-off's tables will.
set_signoff_aim -placed
