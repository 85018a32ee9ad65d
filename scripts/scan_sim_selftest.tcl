read_db $::env(SELFTEST_SOURCE)
set block [ord::get_db_block]

# SCAN ENABLE TIED LOW
# The first flop inside a chain whose functional input differs from its scan
# input loses its scan enable to a tie cell. Its chain then carries that
# flop's functional data instead of the pattern.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] selftest_scan_enable_tie]
set low [odb::dbNet_create $block selftest_scan_enable_low]
[$tie findITerm L_LO] connect $low

foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [[$inst findITerm D] getNet] eq [$data getNet]} {
        continue
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $low
        puts "Scan enable of [$inst getName] tied low"
        break
    }
}

write_db $::env(SELFTEST_DB)
