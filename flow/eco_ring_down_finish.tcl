source flow/corners.tcl
source flow/order.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
read_db $eco_dir/eco_route.odb
set block [ord::get_db_block]

# ANTENNAS
# One round of diodes and reroute in this session; the database goes back
# for another round while violations are left, up to the last round.
# repair_antennas crashed here (signal 11 in its diode placement,
# dbInst::getBBox) in the first and in a second round on the trial block,
# so each violating gate pin gets a diode beside its cell from this script,
# which is legalized with every other cell locked.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc violating_pins {report} {
    set channel [open $report]
    set pins {}
    set net ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            set pin [list $net $inst_name $pin_name]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            lappend pins $pin
            set pin ""
        }
    }
    close $channel
    return [lsort -unique $pins]
}

if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    source flow/grt_setup.tcl
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes {}
    set nets {}
    foreach item [violating_pins $reports/eco_antennas.rpt] {
        lassign $item net_name inst_name pin_name
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO antennas: no cell $inst_name"
        }
        set net [[$inst findITerm $pin_name] getNet]
        set name ring_down_antenna_[llength [$block getInsts]]
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        lappend nets $net
        puts "ECO antennas: $name on [$net getName] beside $inst_name/$pin_name"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach net [sort_by_name $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/eco_antennas.rpt] && !$::env(ECO_LAST_ROUND)} {
        write_db $eco_dir/eco_route.odb
        puts "ECO antennas: violations left, another round"
        exit 0
    }
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $eco_dir/6_final.odb.new
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
