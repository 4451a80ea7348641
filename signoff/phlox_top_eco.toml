# Phlox-FHS top level with the functional ECO of eco/: implementation settings
# The tables below the files are those of signoff/phlox_top.toml.
include = "signoff/phlox_top.limits.toml"
design  = "build/phlox_top_eco/design.json"
patience = 4

# The ECO's final stage reads its extraction with -D odb_stage=6_final
[vars]
odb_stage = "6_final"

# The resynthesized patched RTL, and the routed top after the netlist change
[files]
synth = "build/phlox_top_eco/1_synth.v"
odb   = "build/phlox_top_eco/$odb_stage.odb"
gds   = "build/phlox_top_eco/6_final_flat.gds"

# Every cell of the unpatched routed top keeps its place
[frozen]
start  = "build/phlox_top/6_final.odb"
keep   = ["placement", "clock_tree", "pins", "outline"]

# The ECO adds its two cells and moves, resizes or removes none
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name   = "phlox_part"
lef    = "build/phlox_part/views/phlox_part.lef"
gds    = "build/phlox_part/6_final.gds"
lib    = { slow = "build/phlox_part/views/phlox_part_func_slow.lib", typical = "build/phlox_part/views/phlox_part_func_typ.lib", fast = "build/phlox_part/views/phlox_part_func_fast.lib" }
report = "build/signoff/phlox_part_eco/report.json"

[[mode]]
name = "func"
sdc  = ["flow/sdc/phlox_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/phlox_top.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL declares the ports with outputs tied low"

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
scheme = "other"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each partition asserts its reset pins asynchronously and releases them through its own reset_sync, which the partition's sign-off checks"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_reply"]
reason = "the core reply register loads before the acknowledge rises and holds while it is high, and the ring side loads it only on reply_capture, which follows u_acknowledge_sync"

# -----------------------------------------------------------------------------
# Port budgets in the modes that the specification leaves open
# -----------------------------------------------------------------------------

# Clocks and resets keep the specified driver and load
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

# Functional ports keep their func budgets during shift
[[timing.port]]
name      = "bin*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "corr_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan pins in func, where they are static but still timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# -----------------------------------------------------------------------------
# Coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "part_regs"
text   = ["default: read_value = '0;"]
reason = "core_req_addr loads only when a transfer starts, and the ring node starts one only for an address of the partition map (any other is answered BAD), so the read multiplexer never serves another address"
