# =============================================================================
# bgs_slice.toml : sign-off configuration of the slice partition
# =============================================================================

include = "signoff/bgs_slice.limits.toml"
design  = "designs/bgs_slice.json"

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice/6_final.def"
gds   = "build/slice/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bgs_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["constraints/bgs_slice.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["constraints/bgs_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
