# Connectivity of a database or a synthesized netlist as plain lines for
# flow/eco_cone.py: I for instances, C for signal pins, N for nets and B for
# ports. Supply nets are left out.
set source $::env(ECO_DUMP_SOURCE)
if {[string match *.odb $source]} {
    read_db $source
} else {
    foreach lef $::env(ECO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(ECO_LIBS) {
        read_liberty $lib
    }
    read_verilog $source
    link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

set out [open $::env(ECO_DUMP_OUT) w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "N\t[$net getName]\t[$net getSigType]"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "B\t[$bterm getName]\t[$net getName]\t[$bterm getIoType]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $out "I\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "C\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
    }
}
close $out
