# ============================================================================
# pdn_def.tcl: DEF of the power grid stage
# ============================================================================

read_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
