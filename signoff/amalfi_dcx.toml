# ============================================================================
# amalfi_dcx.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/amalfi_dcx.limits.toml", "signoff/amalfi_dcx.bumps.toml"]
design  = "designs/amalfi_dcx.json"

# Four heads and 20,000 cells of its own: the tools get three times their time
patience = 3

# ----------------------------------------------------------------------------
# Flow outputs
# ----------------------------------------------------------------------------

# A check of another stage or build folder sets these with -D
[vars]
build      = "build/amalfi_dcx"
stage      = "final"
head_views = "build/dcx_head/views"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amalfi_dcx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amalfi_dcx.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------

# The kit's Liberty and LEF of the register file are right. Its shipped model
# has other ports, so the project's own model replaces it.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "dcx_head"
lef  = "$head_views/dcx_head.lef"
gds  = "build/dcx_head/final.gds"
lib  = { slow = "$head_views/dcx_head_WC.lib", typical = "$head_views/dcx_head_TC.lib", fast = "$head_views/dcx_head_BC.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports have no figure in functional mode. Each scan input enters a
# lockup latch in head 0, which the head's timing model checks at the falling
# edge, so the inputs keep 0.1 ns outside (2.0 ns for the ring chain). A core
# chain's output comes from the last flop of the top's segment and leaves
# 0.3 ns outside.
[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_head*.rst_n", "u_head*.ring_rst_n"]
reason = "each head takes both reset pins into its own synchronizers, which the head's own run checks"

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
what   = "unread_input"
names  = ["pl*_eol"]
reason = "lines are counted from PL_SIZE and SLOT_SIZE, so the end-of-line marker of the plane links is kept as a port of the display pipe's interface and read by nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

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

# The bump points are generated from the top's grid by the floorplan stage
# and committed, so that a configuration without a build can be read.
[[rebuilt]]
committed = "signoff/amalfi_dcx.bumps.toml"
built     = "$build/bumps.toml"
