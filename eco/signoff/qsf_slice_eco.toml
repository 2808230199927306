# ============================================================================
# qsf_slice_eco.toml  Sign-off of the slice after ECO 1 (release 1.1)
# ============================================================================

include = "signoff/qsf_slice.limits.toml"
design  = "designs/qsf_slice_eco.json"

[files]
synth = "build/eco/qsf_slice/synth/qsf_slice.v"
def   = "build/eco/qsf_slice/12_eco.def"
gds   = "build/eco/qsf_slice/12_eco.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# ECO 1 on release 1.0
# ----------------------------------------------------------------------------
# The slice stays a drop-in for the top: outline, ports, pins and their
# order are those of the release, and no cell of the release moves or goes.

[frozen]
start  = "build/flow/qsf_slice/11_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "EVICTIONS (0x0D) is added to the routed slice of release 1.0 without spare cells"

# Stated from the patch: 16 scan flops, 6 cells of the access decode, 2 of
# the reply status, 76 of the counter and 38 of the read data and its decode.
# The patch touches 183 nets, the 138 new ones and the 45 of the release that
# gain or lose a pin. The router also moves neighbouring wires out of the way
# of new pins and wires, which the first statement of 183 left out (run
# slice-e1): up to two in five more are allowed for them.
[[goal]]
figure = "cells_added"
max    = 138

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 256

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qsf_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qsf_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, as the constraints set them
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["core_rst_n", "req_valid", "req_data", "req_port", "rsp_ready", "snp_ready",
             "cmp_valid", "cmp_data", "scan_in[1]"]
modes     = ["func"]
input_ns  = [0.0, 0.611]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["req_ready", "rsp_valid", "rsp_data", "rsp_port", "snp_valid", "snp_data",
             "cmp_ready", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "slice_id"
modes     = ["func"]
input_ns  = [0.0, 0.01]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ring_rst_n", "ring_in_valid", "ring_in_data", "scan_in[0]"]
modes     = ["func"]
input_ns  = [0.0, 5.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ring_rst_out_n", "ring_out_valid", "ring_out_data"]
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["core_rst_n", "slice_id", "req_valid", "req_data", "req_port", "rsp_ready", "snp_ready",
             "cmp_valid", "cmp_data", "ring_rst_n", "ring_in_valid", "ring_in_data"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["req_ready", "rsp_valid", "rsp_data", "rsp_port", "snp_valid", "snp_data", "cmp_ready",
             "ring_rst_out_n", "ring_out_valid", "ring_out_data"]
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where chain 0 passes from ring_clk to core_clk"

[[allow]]
what   = "unread_input"
names  = ["cmp_data[0]", "cmp_data[1]"]
reason = "the completion status bits are informational (interface, Table 2-6): every status frees the host's bit"

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_busy"]
reason = "handshake of each ring access: the request to core_clk, the acknowledge and busy back to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.message"]
to     = ["u_ring.acc_addr", "u_ring.acc_wdata", "u_ring.acc_write"]
reason = "the ring station holds the access while its request is synchronized into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.reply_data", "u_ring.reply_status"]
to     = ["u_ring.message"]
reason = "the core side holds the reply while its acknowledge is synchronized into ring_clk"

[[crossing]]
scheme = "static"
from   = ["slice_id"]
to     = ["u_ring.message", "u_ring.own_message", "u_ring.ring_out_valid"]
reason = "slice_id is tied at the top and never switches"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.meta"]
modes  = ["func"]
reason = "the station's ring reset enters a two-stage qsf_sync in core_clk, which no reset clears, so that the core side sees a ring reset that falls inside a core reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset enters the ring station through its own reset synchronizer"
