source flow/common/platform.tcl

read_db $::env(LAYOUT_DB)

# the platform has one rules file with a single model, so every corner is extracted from model 0.
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
