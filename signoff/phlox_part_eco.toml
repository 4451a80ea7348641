# Phlox-FHS correlator partition under the functional ECO of eco/
# The partition's logic and layout are those of signoff/phlox_part.toml. Its
# bench runs the partition inside the top, which here is the patched copy, so
# the design file names the patched files. The tables below are those of
# signoff/phlox_part.toml.
include = "signoff/phlox_part.limits.toml"
design  = "build/phlox_top_eco/phlox_part.json"
patience = 3

# The flow's ECO rounds read this level's parasitics of an earlier stage with
# -D odb_stage=STAGE; sign-off reads the final database
[vars]
odb_stage = "6_final"

[files]
synth = "build/phlox_part/1_synth.v"
odb   = "build/phlox_part/$odb_stage.odb"
gds   = "build/phlox_part/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's loop memories, for the bench, which runs the partition inside the top
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["flow/sdc/phlox_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/phlox_part.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL declares the ports with outputs tied low"

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# Reset release at the partition's own ports, which the top bench cannot see
[[extra_bench]]
top       = "part_reset_tb"
files     = ["tb/part/part_reset_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_acknowledge", "u_ring_node.transfer_request", "u_ring_node.core_active", "u_ring_node.ring_active"]
reason = "handshake request and acknowledge, and each side's in-reset status, pass sync_bit into the other clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted asynchronously and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the ring reset is asserted asynchronously and released through reset_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_address", "u_ring_node.held_data"]
reason = "the ring side holds the frame fields while the request is open, and the core loads them only on access_start, which follows u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_reply"]
reason = "the core reply register loads before the acknowledge rises and holds while it is high, and the ring side loads it only on reply_capture, which follows u_acknowledge_sync"

# -----------------------------------------------------------------------------
# Partition port budgets, version 2 (derived in doc/constraints.rst)
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "bin_*"
input_ns  = [0.0, 4.1]
output_ns = [0.0, 5.55]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "rec_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 5.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.0, 22.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 22.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.65]
output_ns = [0.0, 6.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 24.85]
output_ns = [0.0, 24.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "part_regs"
text   = ["default: read_value = '0;"]
reason = "core_req_addr loads only when a transfer starts, and the ring node starts one only for an address of the partition map (any other is answered BAD), so the read multiplexer never serves another address"
