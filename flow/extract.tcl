# EXTRACTION
# Parasitics of the routed block by the kit's extraction rules, with each
# cut at the technology LEF's resistance, as sign-off extracts them. The
# corner copies scale capacitance as sign-off's SPEF files do (Makefile).
read_db $::env(EXTRACT_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
