# =============================================================================
# final.tcl
# Final database, DEF and netlist
# =============================================================================

source [file dirname [info script]]/load.tcl
# The functional ECO's own final stage starts from its netlist change
if {[info exists ::env(FINAL_FROM)]} {
  load_stage_corners $::env(FINAL_FROM)
} else {
  load_stage_corners 5_5_antenna.odb
}

# Extraction drops the router's patches, so sign-off's extraction of the
# final database runs in a session of its own after this one
global_connect
save_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
