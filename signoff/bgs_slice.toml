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
# Port budgets
# -----------------------------------------------------------------------------
# Register to register paths with the top share a core cycle, a ring cycle or
# a shift cycle with it. The minimum is the fast corner's clock to output of
# the top's register.

# grant, fill, retire and result, and the chains' ends, which carry nothing
# while scan_en is low
[[timing.port]]
name      = ["grant_*", "fill_*", "retire_*", "result_*", "rst_n", "scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.04, 0.47]
output_ns = [0.04, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes     = ["func", "capture"]
input_ns  = [0.04, 4.0]
output_ns = [0.04, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# clock inputs, driven like every other port
[[timing.port]]
name   = ["clk", "ring_clk"]
modes  = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# every port against this slice's shift phase
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.04, 2.0]
output_ns = [0.04, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement, so the RTL drives scan_out low"

# -----------------------------------------------------------------------------
# Ports that the slice does not read
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which stand in the top; the slice takes its resets already synchronized and keeps the port for the common test interface"

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
modes  = ["func", "capture"]
reason = "commit request from the ring domain, two flip-flops into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge"]
modes  = ["func", "capture"]
reason = "commit acknowledge from the core domain, two flip-flops into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_config.weight_shadow", "u_config.bias_shadow", "u_config.table_shadow"]
modes  = ["func", "capture"]
reason = "shadow registers are written only while the node is not busy and cleared by a ring reset only two ring cycles after the request, when no commit can follow; the active registers copy them on the top's commit, which the synchronized request enables"

# -----------------------------------------------------------------------------
# Second bench
# -----------------------------------------------------------------------------
# core resets while cells retire, and ring resets across a commit with
# ring_clk at a quarter of clk, in the top's directed bench
[[extra_bench]]
top      = "bgs_tb_directed"
files    = ["rtl/common/bgs_regfile_64x64.sv", "rtl/top/reset_control.sv", "rtl/top/top_config.sv",
            "rtl/top/offset_queue.sv", "rtl/top/raster_walker.sv", "rtl/top/tap_generator.sv",
            "rtl/top/group_scoreboard.sv", "rtl/top/bank_scheduler.sv", "rtl/top/fill_router.sv",
            "rtl/top/prior_sampler.sv", "rtl/top/output_assembler.sv", "rtl/bgs_top.sv",
            "tb/bgs_tb_pkg.sv", "tb/bgs_tb_directed.sv"]
plusargs = ["+test=retire_reset", "+test=ring_reset_fast"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The slice is tested where it stands, in the top's bench, which needs the
# offset queue's model too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
