read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source flow/corners.tcl

read_verilog $::env(FLOW_DIR)/1_synth.v
link_design volume_assembler
set_dont_use $::env(DONT_USE_CELLS)

# NETLIST CLEANUP
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
set stdcell_library [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation 50 $stdcell_library/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 50 $stdcell_library/sg13g2_tielo/L_LO

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The next stage swaps every flop for its scan twin (sg13g2_dfrbpq_1 for
# sg13g2_sdfrbpq_1), so the cell area counts the twin.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
        set master [[ord::get_db] findMaster sg13g2_s$flop]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set plane_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set macro_width [expr {[$plane_master getWidth] / double($dbu)}]
set macro_height [expr {[$plane_master getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Four macros, two 60 um column gaps, the 120 um spine and a 20 um edge on
# each side set the least core width. The height follows from utilization.
set column_gap 60.0
set spine 120.0
set edge 20.0
set core_width [expr {4 * $macro_width + 2 * $column_gap + $spine + 2 * $edge}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_area [expr {($macro_area + $cell_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# From the RTL freeze on, the outline is the one derived at the freeze, so
# later netlist changes move the utilization, not the die.
if {[info exists ::env(FROZEN_CORE_HEIGHT)]} {
    set core_height $::env(FROZEN_CORE_HEIGHT)
}

# The margins keep the core on the site and row grids and on both track
# pitches (0.48 um and 0.42 um).
set margin_x 10.08
set margin_y 11.34
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
puts [format "Outline: core %.2f x %.2f um, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
    $core_width $core_height $macro_area $cell_area \
    [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 tracks follow the site width and a ninth of the row height,
# so that vertical wires line up with cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PLANE MACROS
# Each row holds one plane: plane 0 on top with its pins facing down, planes 1
# and 2 below it mirrored so that their pins face up. Channel A between the top
# and middle rows gets a little more height than channel B below.
proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set channels [expr {$core_height - 2 * $edge - 3 * $macro_height}]
set channel_a [expr {0.56 * $channels}]
set channel_b [expr {$channels - $channel_a}]
set row_y(2) [expr {$margin_y + $edge}]
set row_y(1) [expr {$row_y(2) + $macro_height + $channel_b}]
set row_y(0) [expr {$core_top - $edge - $macro_height}]
set row_orientation(0) R0
set row_orientation(1) MX
set row_orientation(2) MX

set column_x(0) [expr {$margin_x + $edge}]
set column_x(1) [expr {$column_x(0) + $macro_width + $column_gap}]
set column_x(2) [expr {$column_x(1) + $macro_width + $spine}]
set column_x(3) [expr {$column_x(2) + $macro_width + $column_gap}]

# The plane ring numbers its macros 4 x plane + bank.
foreach plane {0 1 2} {
    set banks($plane) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        continue
    }
    if {![regexp {MACRO\\?\[(\d+)\\?\]} [$inst getName] -> index] || $index > 11} {
        error "cannot tell the plane of macro [$inst getName]"
    }
    lappend banks([expr {$index / 4}]) [list [expr {$index % 4}] [$inst getName]]
}

foreach plane {0 1 2} {
    if {[llength $banks($plane)] != 4} {
        error "plane $plane has [llength $banks($plane)] macros, expected 4"
    }
    foreach bank [lsort -integer -index 0 $banks($plane)] {
        lassign $bank column name
        place_macro -macro_name $name \
            -location [list [snap $column_x($column) $margin_x $site_width] [snap $row_y($plane) $margin_y $row_height]] \
            -orientation $row_orientation($plane) -exact
    }
}

# PROFILE MACROS
# The two profile macros sit side by side at the west end of channel B,
# pins up, next to the line writer and the drift estimator.
set profile_x [expr {$margin_x + 60.0}]
set profile_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
        lappend profile_names [$inst getName]
    }
}
foreach name [lsort -dictionary $profile_names] {
    set master [[$block findInst $name] getMaster]
    set profile_height [expr {[$master getHeight] / double($dbu)}]
    set profile_y [expr {$row_y(2) + $macro_height + ($channel_b - $profile_height) / 2}]
    place_macro -macro_name $name \
        -location [list [snap $profile_x $margin_x $site_width] [snap $profile_y $margin_y $row_height]] \
        -orientation MX -exact
    set profile_x [expr {$profile_x + [$master getWidth] / double($dbu) + 40.0}]
}

# MACRO CHECK
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# KEEP-OUTS
# No row runs within the halo of a macro, so no cell can land there.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PINS
# Signal pins stay on Metal2 (north, south) and Metal3 (east, west). Channel B
# carries the line input and the pass-through, channel A the voxel output,
# and the spine the bus, clocks, resets and scan.
set channel_b_low [expr {$row_y(2) + $macro_height + $::env(MACRO_HALO)}]
set channel_b_high [expr {$row_y(1) - $::env(MACRO_HALO)}]
set channel_a_low [expr {$row_y(1) + $macro_height + $::env(MACRO_HALO)}]
set channel_a_high [expr {$row_y(0) - $::env(MACRO_HALO)}]
set spine_low [expr {$column_x(1) + $macro_width}]
set spine_high [expr {$column_x(2)}]

set_io_pin_constraint -pin_names [get_ports {line_in_* pass_in_*}] -region left:$channel_b_low-$channel_b_high
set_io_pin_constraint -pin_names [get_ports pass_out_*] -region right:$channel_b_low-$channel_b_high
set_io_pin_constraint -pin_names [get_ports voxel_*] -region right:$channel_a_low-$channel_a_high
set_io_pin_constraint -pin_names [get_ports ahb_*] -region top:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_*}] \
    -region bottom:$spine_low-$spine_high
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
