set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# The timing-driven placer pulls the capture flops of some bank selects
# towards the interpolator, up to 1.5 mm from their macro. Each macro's merge
# gates and capture flops are moved to the middle of its pin edge, under
# A_CLK, before the chains are stitched. The pair gates stay where they are,
# at the pins. A fence region would do the same, but the placer's rebuffering
# of the core reset stops with RSZ-2008 once fences exist.
set moved 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        continue
    }

    # Cells behind the pair gates, up to the capture flops
    set merge_gates {}
    set capture_flops {}
    set frontier {}
    foreach pin [$macro getITerms] {
        if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend frontier [$pin getNet]
        }
    }
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst eq $macro} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend capture_flops $inst
                    continue
                }
                if {$depth > 0} {
                    lappend merge_gates $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier [sort_by_name $next]
    }
    set capture_flops [sort_by_name $capture_flops]

    # Buffers that the placer put between the gates were sized for the old
    # distances. They are removed, and repair buffers the new wires afresh.
    set buffers {}
    set gates {}
    foreach inst [sort_by_name $merge_gates] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
        } else {
            lappend gates $inst
        }
    }
    set merge_gates $gates
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    if {[llength $capture_flops] != 8} {
        error "found [llength $capture_flops] capture flops behind the bank select of [$macro getName], expected 8"
    }

    # The pin edge is the one that A_CLK lies on. Merge gates take the first
    # row past the keep-out, flops the two rows beyond.
    set box [$macro getBBox]
    set clock_pin [[$macro findITerm A_CLK] getBBox]
    set center_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
    if {[$clock_pin yMin] - [$box yMin] < [$box yMax] - [$clock_pin yMax]} {
        set step [expr {-$row_height}]
        set first_row [expr {[$box yMin] - $halo - 2 * $row_height}]
    } else {
        set step $row_height
        set first_row [expr {[$box yMax] + $halo + $row_height}]
    }

    set index 0
    foreach inst $merge_gates {
        $inst setLocation [expr {$center_x + round(($index - 4) * 6 * $dbu)}] $first_row
        incr index
    }
    set index 0
    foreach inst $capture_flops {
        set x [expr {$center_x + round(($index % 4 - 2) * 17.28 * $dbu)}]
        $inst setLocation $x [expr {$first_row + (1 + $index / 4) * $step}]
        incr index
    }
    puts [format "Bank select of %s: %d merge gates and %d flops at (%.1f, %.1f)" [$macro getName] \
        [llength $merge_gates] [llength $capture_flops] [expr {double($center_x) / $dbu}] [expr {double($first_row) / $dbu}]]
    incr moved
}
if {$moved != 12} {
    error "moved the bank selects of $moved macros, expected 12"
}
