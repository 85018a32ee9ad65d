define_corners slow fast

read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    read_liberty -corner slow $lib
}

read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
    read_liberty -corner fast $lib
}
