set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SITES
# Spares sit where the cells on a plane macro's read data landed, which is
# its bank select, and where the register file landed.
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set sites {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        continue
    }
    set readers {}
    foreach pin [$macro getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {[$load getInst] ne $macro} {
                lappend readers [$load getInst]
            }
        }
    }
    if {![llength $readers]} {
        error "no bank select found at [$macro getName]"
    }
    lappend sites [list [centroid [sort_by_name $readers]] 1 {core_clk core_clk}]
}

set register_file {}
foreach inst [$block getInsts] {
    if {[string match u_register_file* [$inst getName]]} {
        lappend register_file $inst
    }
}
if {![llength $register_file]} {
    error "no register file cells found"
}
lappend sites [list [centroid $register_file] 2 {fabric_clk fabric_clk fabric_clk fabric_clk core_clk core_clk core_clk core_clk}]

# SPARE CELLS
# Every spare has its own tie cells, which keeps the tie nets under the
# fanout limit, since repair cannot buffer in front of a dont_touch pin. Only
# the gates become dont_touch, because a dont_touch flop stops the clock tree
# builder. Spare flops hang on their clock so that they are timed.
set gate_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_inv_1}
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_low_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_high_master [[ord::get_db] findMaster sg13g2_tiehi]
set spacing [expr {6 * $dbu}]

# A net may not share its cell's name, which a Verilog netlist cannot hold.
proc tie {name master pin} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm $pin] connect $net
    lappend ::cells $cell
    return $net
}

set spare_gates {}
set site_index 0
foreach site $sites {
    lassign $site location sets clocks
    lassign $location center_x center_y
    set prefix "spare_$site_index"
    set cells {}

    set count 0
    for {set set_index 0} {$set_index < $sets} {incr set_index} {
        foreach name $gate_masters {
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_gate_$count]
            set low [tie ${prefix}_gate_${count}_low $tie_low_master L_LO]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $low
                }
            }
            lappend cells $gate
            lappend spare_gates $gate
            incr count
        }
    }

    set count 0
    foreach clock $clocks {
        set flop [odb::dbInst_create $block $flop_master ${prefix}_flop_$count]
        set low [tie ${prefix}_flop_${count}_low $tie_low_master L_LO]
        foreach name {D SCD SCE} {
            [$flop findITerm $name] connect $low
        }
        [$flop findITerm RESET_B] connect [tie ${prefix}_flop_${count}_high $tie_high_master L_HI]
        [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
        lappend cells $flop
        incr count
    }

    # A loose grid around the site. Detailed placement makes it legal.
    set columns 8
    set index 0
    foreach cell $cells {
        set x [expr {$center_x + ($index % $columns - $columns / 2) * $spacing}]
        set y [expr {$center_y + ($index / $columns - 1) * $spacing}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr index
    }

    puts "Spare site $site_index at ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}]): [llength $cells] cells"
    incr site_index
}

# Supplies are joined first, since global_connect skips dont_touch cells.
global_connect
foreach gate $spare_gates {
    $gate setDoNotTouch 1
}
