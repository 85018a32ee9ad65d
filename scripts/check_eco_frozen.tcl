set failures 0
proc judge {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}]: $text"
    if {!$passed} {
        incr ::failures
    }
}
proc unreadable {text} {
    puts "FAIL: $text"
    puts "ECO FROZEN: FAIL, nothing judged"
    exit 1
}

# DATABASES
foreach name {ECO_FROZEN_BASE ECO_FROZEN_DB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        unreadable "no database in $name"
    }
}
set limit [expr {[info exists ::env(ECO_FROZEN_LIMIT)] ? $::env(ECO_FROZEN_LIMIT) : 1.0}]
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $::env(ECO_FROZEN_BASE)} message] || [$base_db getChip] eq "NULL"} {
    unreadable "base database $::env(ECO_FROZEN_BASE) not read: $message"
}
if {[catch {read_db $::env(ECO_FROZEN_DB)} message] || [ord::get_db_block] eq "NULL"} {
    unreadable "ECO database $::env(ECO_FROZEN_DB) not read: $message"
}
set base [[$base_db getChip] getBlock]
set eco [ord::get_db_block]
puts "Base: $::env(ECO_FROZEN_BASE)"
puts "ECO:  $::env(ECO_FROZEN_DB)"

# INSTANCES
# Fill is left out: the ECO places it again around the new cells.
set total 0
set moved {}
set resized {}
set removed {}
foreach inst [$base getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    incr total
    set name [$inst getName]
    set other [$eco findInst $name]
    if {$other eq "NULL"} {
        lappend removed $name
    } elseif {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {$total == 0} {
    unreadable "the base database has no instances"
}
set changed [expr {[llength $moved] + [llength $resized] + [llength $removed]}]
set percent [expr {100.0 * $changed / $total}]
judge [expr {$percent <= $limit}] [format "instances: %d moved, %d resized, %d removed of %d (%.2f%%, at most %.2f%%)" \
    [llength $moved] [llength $resized] [llength $removed] $total $percent $limit]
foreach name [lrange $moved 0 9] {
    puts "  moved: $name"
}

# MACROS
set macros 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set other [$eco findInst $name]
    lassign [$inst getLocation] x y
    if {$other eq "NULL"} {
        judge 0 "macro $name is missing"
        continue
    }
    lassign [$other getLocation] eco_x eco_y
    judge [expr {$x == $eco_x && $y == $eco_y && [$other getOrient] eq [$inst getOrient]}] \
        "macro $name at ($eco_x, $eco_y) [$other getOrient], base ($x, $y) [$inst getOrient]"
}
if {$macros == 0} {
    judge 0 "the base database has no macros"
}

# POWER GRID
proc grid_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer "via:[$via getName]"
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
    }
    return [lsort $shapes]
}
set supplies 0
foreach net [$base getNets] {
    if {![$net isSpecial]} {
        continue
    }
    incr supplies
    set other [$eco findNet [$net getName]]
    if {$other eq "NULL"} {
        judge 0 "power grid [$net getName] is missing"
        continue
    }
    set shapes [grid_shapes $net]
    set eco_shapes [grid_shapes $other]
    judge [expr {$shapes eq $eco_shapes}] \
        "power grid [$net getName]: [llength $eco_shapes] shapes, base [llength $shapes]"
}
if {$supplies == 0} {
    judge 0 "the base database has no supply nets"
}

# CLOCK NETS
# Sinks may join a leaf; drivers, and the clock cells' masters and places,
# stay as they were.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port]
    }
    return none
}
set clock_nets 0
set clock_changes {}
foreach net [$base getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set other [$eco findNet [$net getName]]
    if {$other eq "NULL"} {
        lappend clock_changes "[$net getName] is missing"
    } elseif {[driver_of $net] ne [driver_of $other]} {
        lappend clock_changes "[$net getName] driven by [driver_of $other], base [driver_of $net]"
    }
}
foreach net [$eco getNets] {
    if {[$net getSigType] eq "CLOCK" && [$base findNet [$net getName]] eq "NULL"} {
        lappend clock_changes "[$net getName] is a new clock net"
    }
}
if {$clock_nets == 0} {
    judge 0 "the base database has no clock nets"
}
judge [expr {[llength $clock_changes] == 0}] \
    "clock nets: $clock_nets in the base, [llength $clock_changes] with another driver, missing or new"
foreach text [lrange $clock_changes 0 19] {
    puts "  clock: $text"
}

if {$failures} {
    puts "ECO FROZEN: FAIL, $failures items"
    exit 1
}
puts "ECO FROZEN: PASS"
