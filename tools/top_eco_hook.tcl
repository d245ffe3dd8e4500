# routed repair of the top
# Rounds of setup and hold repair on extracted wires, each routed and extracted again and taken back
# when it loses. Small gains count too, since the misses left after routing are narrow.
repair_routed_timing -rounds 6 -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
