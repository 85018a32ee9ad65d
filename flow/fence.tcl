# DRIFT ESTIMATOR FENCE (global placement only)
# The drift estimator is 43% of the logic and talks to the rest through a few
# dozen nets, but global placement split it across the middle macro row: on
# the placement of 2a95334, 742 of its registers landed in channel A and 226
# in the column gaps, and their nets to channel B then queued for the gaps,
# some detoured by 3 mm (runs/flow_rework.rst). A fence over channel B, from
# the east edge of its profile macros to the spine, keeps it in one piece.
#
# The netlist is flat: registers keep their module's name, combinational
# cells do not. A combinational cell joins the fence when every register,
# macro or port that its output reaches through combinational logic belongs
# to the drift estimator.
#
# The fence holds only through global placement. OpenROAD's placers treat a
# region as a fence for every cell outside it as well, so clock and repair
# buffers, which join no group, would be legalized out of it; the region is
# removed once global placement is done.

proc fence_module_of {name} {
    if {[regexp {^(u_[a-z_]+)} $name -> module]} {
        return $module
    }
    return ""
}

# The modules that a cell's output reaches through combinational logic.
proc fence_reach {inst} {
    global fence_reached
    set name [$inst getName]
    if {[info exists fence_reached($name)]} {
        return $fence_reached($name)
    }
    set fence_reached($name) {}
    set reached {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            set module [fence_module_of $load_name]
            if {$module ne ""} {
                lappend reached $module
            } elseif {[regexp {^_\d+_$} $load_name]} {
                lappend reached {*}[fence_reach $load_inst]
            } else {
                lappend reached other
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend reached port
        }
    }
    set fence_reached($name) [lsort -unique $reached]
    return $fence_reached($name)
}

proc fence_drift_estimator {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

    # Channel B lies between the top of the bottom macro row and the foot of
    # the middle one. The fence leaves the bottom row's pin side 40 um for its
    # bank logic, starts at the profile macros' east edge and ends at the
    # east edge of the spine.
    set plane_boxes {}
    set profile_east 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
            lappend plane_boxes [$inst getBBox]
        } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
            set profile_east [expr {max($profile_east, [[$inst getBBox] xMax])}]
        }
    }
    if {[llength $plane_boxes] != 12 || $profile_east == 0} {
        error "fence: expected 12 plane macros and the profile macros"
    }
    set row_tops [lsort -integer -unique [lmap box $plane_boxes {$box yMax}]]
    set row_feet [lsort -integer -unique [lmap box $plane_boxes {$box yMin}]]
    set x_starts [lsort -integer -unique [lmap box $plane_boxes {$box xMin}]]
    if {[llength $row_tops] != 3 || [llength $x_starts] != 4} {
        error "fence: the plane macros do not stand in three rows of four"
    }
    set y0 [expr {[lindex $row_tops 0] + $halo + round(40 * $dbu)}]
    set y1 [expr {[lindex $row_feet 1] - $halo}]
    set x0 [expr {$profile_east + $halo}]
    set x1 [lindex $x_starts 2]

    set region [odb::dbRegion_create $block drift_estimator_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region drift_estimator_fence]

    set registers 0
    set logic 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[string match u_drift_estimator.u_profile_* $name]} {
            # The profile macros' own wrappers stay free to sit by them.
            continue
        } elseif {[string match u_drift_estimator.* $name]} {
            incr registers
        } elseif {[regexp {^_\d+_$} $name] && [fence_reach $inst] eq "u_drift_estimator"} {
            incr logic
        } else {
            continue
        }
        $group addInst $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set fence_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    puts [format "Fence: drift estimator, %d named cells and %d logic cells, %.0f um2 in %.0f um2 (%.1f%%), (%.1f %.1f) to (%.1f %.1f)" \
        $registers $logic $area $fence_area [expr {100.0 * $area / $fence_area}] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    if {$registers < 1000 || $logic < 1000} {
        error "fence: too few drift-estimator cells found ($registers named, $logic logic)"
    }
    return $region
}

proc fence_remove {region} {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    if {[llength [[ord::get_db_block] getRegions]]} {
        error "fence: a region is left after global placement"
    }
}
