# =============================================================================
# write_abstract.tcl
# Abstract of a stage database
# =============================================================================

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
