source flow/corners.tcl
source flow/order.tcl
read_db $::env(FLOW_DIR)/2_3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::scan_pins_free 1
read_sdc constraints/func.sdc
source flow/rc.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# EDGE SLOTS
# A macro 20 um from the core's edge leaves a slot of 10 um beside its halo,
# whose cells can be reached only along the slot: cells placed there by the
# repair overflowed global routing. Slots under 30 um are blocked.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slot_limit [ord::microns_to_dbu 30]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set slots 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set edges [list \
        [list [expr {$x0 - [$core xMin]}] [$core xMin] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] \
        [list [expr {[$core xMax] - $x1}] $x1 [expr {$y0 - $halo}] [$core xMax] [expr {$y1 + $halo}]] \
        [list [expr {$y0 - [$core yMin]}] [expr {$x0 - $halo}] [$core yMin] [expr {$x1 + $halo}] $y0] \
        [list [expr {[$core yMax] - $y1}] [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [$core yMax]]]
    foreach edge $edges {
        lassign $edge gap bx0 by0 bx1 by1
        if {$gap > 0 && $gap < $slot_limit} {
            odb::dbBlockage_create $block [expr {max($bx0, [$core xMin])}] [expr {max($by0, [$core yMin])}] \
                [expr {min($bx1, [$core xMax])}] [expr {min($by1, [$core yMax])}]
            incr slots
        }
    }
}
puts "Edge slots: $slots placement blockages"

# GLOBAL PLACEMENT
source flow/fence.tcl
set fence [fence_drift_estimator]
global_placement -density $::env(PLACE_DENSITY) -timing_driven
fence_remove $fence

# BANK SELECTS
source flow/bank_select.tcl

# PASS-THROUGH
source flow/pass_through.tcl

# SCAN CHAINS
source flow/scan_chains.tcl

# SPARE CELLS
source flow/spares.tcl

# REPAIR
# Design rules with a margin: Liberty allows slews up to 2.5 ns at the slow
# corner, which are legal but slow, and routed wires only add load.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
# check_power_grid sees only cells that are on a supply net, so every supply
# pin is also checked for a net.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}

write_db $::env(FLOW_DIR)/3_place.odb

# REPORTS
# Sign-off holds the scan pins in functional mode, so the reports do too.
unset ::scan_pins_free
read_sdc constraints/func.sdc
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $reports/3_check_setup.rpt
report_design_area > $reports/3_area.rpt
foreach clock {core_clk fabric_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/3_$clock.rpt
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/3_hold.rpt

# The bank-select path runs from each plane macro's A_CLK through A_DOUT and
# the two-level select to its capture register, in one cycle.
set plane_macros [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
set bank_select [open $reports/3_bank_select.rpt w]
foreach inst $plane_macros {
    set path [lindex [find_timing_paths -from [get_pins [get_full_name $inst]/A_CLK] -path_delay max -corner slow] 0]
    puts $bank_select [format "%-50s %8.3f" [get_full_name $inst] [get_property $path slack]]
}
close $bank_select
report_checks -from [get_pins -of_objects $plane_macros -filter "name == A_CLK"] -path_delay max -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/3_bank_select.rpt

foreach clock {core_clk fabric_clk} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -corner slow] 0]
    puts [format "Worst setup slack at slow, %s: %.3f ns" $clock [get_property $path slack]]
}
report_tns
report_design_area
