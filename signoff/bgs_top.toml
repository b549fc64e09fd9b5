# =============================================================================
# bgs_top.toml : sign-off configuration of the top level
# =============================================================================

include  = ["signoff/bgs_top.limits.toml", "signoff/bgs_top_bumps.toml"]
design   = "designs/bgs_top.json"
patience = 3

# The slice's hand-off views and GDS; -D names a frozen copy
[vars]
slice_views = "build/slice/abstract"
slice_gds   = "build/slice/6_final.gds"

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
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------
# scan ports in func and capture, given the NPU streams' budget and then cut
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# stream and ring ports in shift, against the top's phase
[[timing.port]]
name      = ["offs_*", "feat_*", "fused_*", "map_*", "ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# clocks and resets
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes  = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = ["scan_clk*", "rst_n", "ring_rst_n"]
modes  = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["offs_tdata[62]", "offs_tdata[63]"]
reason = "bits 63:62 of the offset beat are reserved and ignored (Ratsnake-BGS interface, section 3.1)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flip-flop for a scan flop and stitches the top's own 15 chains to scan_in[14:0] and scan_out[14:0], which the RTL leaves open and tied low"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# resets, through the two-flop synchronizers of reset_control in func
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "rst_n and ring_rst_n pass through a two-flop synchronizer in their own domain on assertion and on release"

# In capture and shift, test_mode bypasses the synchronizers so that the
# tester, which drives the resets in step with its clocks, controls them.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode selects the raw reset, which the tester changes only while the clocks are stopped"

# commit handshake of the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "commit request from ring_clk to clk and acknowledge back, each a level held until the other side answers"

# shadow registers, copied to the active registers on commit
[[crossing]]
scheme = "qualified"
from   = ["u_top_config.shadow_*"]
reason = "the shadows are written only while the node is not busy and cleared by a ring reset only two ring cycles after the request, when no commit can follow; the active registers load them only on commit, which follows the synchronized request"

# The slices' chain inputs are cut outside shift, which makes them
# asynchronous inputs into the slices' first scan flops.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func", "capture"]
reason = "with scan_en low every scan flop takes its functional input, so the chains' inputs reach no register outside shift, and the tester holds them still"

# -----------------------------------------------------------------------------
# Second bench
# -----------------------------------------------------------------------------
# the workload's frame again, whose fused beats must leave on the cycles
# that the cycle model gives for it; the required rate is the goal
# cell_rate_ratio, judged on the locked bench's workload
[[extra_bench]]
top      = "bgs_tb_rate"
files    = ["tb/bgs_tb_pkg.sv", "tb/bgs_tb_rate.sv"]
plusargs = ["+test=rate_model +seed=1", "+test=rate_model +seed=2"]

# directed runs: shared reads, a frame repeated from an idle block, core
# resets while cells retire, and ring resets across a configuration commit,
# the last with ring_clk at a quarter of clk
[[extra_bench]]
top      = "bgs_tb_directed"
files    = ["tb/bgs_tb_pkg.sv", "tb/bgs_tb_directed.sv"]
plusargs = ["+test=shared_pairs", "+test=repeat_frames", "+test=retire_reset", "+test=model_frame",
            "+test=ring_reset_commit", "+test=ring_reset_rerequest", "+test=ring_reset_fast"]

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
name   = "bgs_slice"
lef    = "$slice_views/bgs_slice.lef"
gds    = "$slice_gds"
lib    = { slow = "$slice_views/bgs_slice_slow.lib", typical = "$slice_views/bgs_slice_typical.lib", fast = "$slice_views/bgs_slice_fast.lib" }
report = "build/signoff/slice_full/report.json"
