source flow/scripts/open.tcl
read_db $::env(BUILD_DIR)/5_3_eco_routed.odb

# EXTRACTION OF THE ECO'S ROUTING
# For the repair stage (flow/scripts/eco_repair.tcl). Extraction drops the
# router's patches from the session, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_3_eco_routed.spef
