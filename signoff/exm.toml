# exm: Villena-EXM top level

include = ["signoff/exm.limits.toml", "signoff/exm_bumps.toml"]
design  = "designs/exm.json"

# The top holds four partitions, so every tool gets three times its time.
patience = 3

# The final database by default; a trial names an earlier stage
[vars]
stage = "6_final"

# Kit macros: way arrays in the banks, result arrays at the top
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# The partition, hardened once, with views written from its own database
[[macro]]
name = "exm_bank"
lef  = "build/flow/exm/bank_views/exm_bank.lef"
gds  = "build/flow/exm/bank_views/exm_bank.gds"
lib  = { slow = "build/flow/exm/bank_views/exm_bank_slow.lib", typical = "build/flow/exm/bank_views/exm_bank_typical.lib", fast = "build/flow/exm/bank_views/exm_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/exm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/exm.shift.sdc"]

[files]
synth = "build/flow/exm/1_synth.v"
odb   = "build/flow/exm/$stage.odb"
gds   = "build/flow/exm/6_final.gds"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in at the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Drivers, loads and the team's scan budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "exm_pkg"
text   = ["way_position_bit", "result_position_bit", "if (position == 0)", "int scan = 1", "scan == position",
          "(scan & (scan - 1))"]
reason = "the bit position functions run only at elaboration, where they build the constant decode tables of the bank and of the response stage"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["ring_acknowledge", "ring_request"]
reason = "four-phase handshake of the register ring: the node's request into clk and the target's acknowledge back into ring_clk, each through a two-stage exm_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.first_stage"]
modes  = ["func"]
reason = "rst_n enters clk only through the two-stage synchronizer of u_core_reset_sync, at both edges, and the core reset is its output registered once more"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.first_stage"]
modes  = ["func"]
reason = "ring_rst_n enters ring_clk only through the two-stage synchronizer of u_ring_reset_sync, at both edges, whose output is the ring reset"

[[crossing]]
scheme = "qualified"
from   = ["ring_request_address", "ring_request_data", "ring_request_write"]
reason = "held by the ring node while its request is up, and loaded into clk registers only in the take cycle that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["ring_response_data", "ring_response_status"]
reason = "held by the ring target while its acknowledge is up, and loaded into ring_clk registers only after the acknowledge synchronizer"
