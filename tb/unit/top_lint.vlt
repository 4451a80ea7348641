// =============================================================================
// top_lint.vlt
// Lint waivers for the whole patched design
// =============================================================================

`verilator_config

// The partition leaves the ECO's new ring node output open, so that its logic stays as hardened
lint_off -rule PINCONNECTEMPTY -file "*rtl/phlox_part.sv" -match "*'core_req_abandoned'*"

// Scan chains are stitched in the flow, after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/phlox_part.sv" -match "*'scan_in'*"

// The ring node passes only values in range, which fit the register width
lint_off -rule UNUSEDSIGNAL -file "*rtl/part_regs.sv" -match "*'core_req_data'\[31:7\]*"

// The ring node counts frame bytes with its own byte indices
lint_off -rule UNUSEDPARAM -file "*rtl/phlox_pkg.sv" -match "*'FRAME_BYTES'*"

// Only the benches use the empty status byte, which a frame carries until a node serves it
lint_off -rule UNUSEDPARAM -file "*rtl/phlox_pkg.sv" -match "*'ST_NONE'*"
