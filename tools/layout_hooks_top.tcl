# =============================================================================
# layout_hooks_top.tcl : laypnr settings added to every layout step of the top
# =============================================================================

source [file join [file dirname [info script]] layout_hooks.tcl]

# No buffers against switching neighbours, which no sign-off limit asks for:
# on the top's nets into and over the slices they came to 9,722 at global route.
set_signoff_parts -noise_cures 0
