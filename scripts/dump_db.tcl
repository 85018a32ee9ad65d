read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# INSTANCES
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# NETS
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $out "net [$net getName] [$net getSigType] $length [lsort $pins]"
}
close $out
puts "dump_db: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
