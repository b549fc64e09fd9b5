# =============================================================================
# bgs_top.toml : sign-off configuration of the top level
# =============================================================================

include  = "signoff/bgs_top.limits.toml"
design   = "designs/bgs_top.json"
patience = 3

[files]
synth = "build/top/1_synth.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bgs_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["constraints/bgs_top.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["constraints/bgs_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "bgs_slice"
lef  = "build/slice/abstract/bgs_slice.lef"
gds  = "build/slice/6_final.gds"
lib  = { slow = "build/slice/abstract/bgs_slice_slow.lib", fast = "build/slice/abstract/bgs_slice_fast.lib" }
