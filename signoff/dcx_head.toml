# ============================================================================
# dcx_head.toml : sign-off configuration of the head partition
# ============================================================================

include = "signoff/dcx_head.limits.toml"
design  = "designs/dcx_head.json"

# ----------------------------------------------------------------------------
# Flow outputs
# ----------------------------------------------------------------------------

# A check of another stage or build folder sets these with -D
[vars]
build = "build/dcx_head"
stage = "final"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcx_head.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcx_head.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The ingress buffers stand only in the top's RTL, which the bench runs around
# the head. The shipped model of the register file has other ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Half the core period on each side of every registered head port
[[timing.port]]
name      = ["xb_*", "sl_active*", "hd_on", "hd_bist_start"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["xb_ready*", "fl_level*", "fl_wait*", "fl_size*", "sl_live*", "sl_frame", "hd_bist_busy", "hd_bist_fail"]
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# 0.400 ns outside the top's north pins plus 0.100 ns of the top's route
[[timing.port]]
name      = "px_*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both reset pins are asynchronous and enter through three-stage synchronizers in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring_node.req_reg", "*u_ring_node.answer_ack*"]
reason = "four-phase request and acknowledge of the ring node (one acknowledge bit for each request tag), each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node.access_*", "*u_ring_node.answer_rdata*", "*u_ring_node.answer_refused*",
          "*u_ring_node.answer_badaddr*"]
reason = "access and answer words are held while the request or acknowledge is up, and are taken only on its synchronized level"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fl_level[0]", "fl_level[13]"]
reason = "a slot's fill counts pixels and moves in beats and words of two and four pixels, so bit 0 of every slot's level is always 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch at each chain input holds the shift data for half a cycle, so the chain hops from the top or the previous head without a hold race"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=full_load"
