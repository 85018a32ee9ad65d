read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set work $::env(SCAN_WORK)
write_verilog $work/netlist.v

# CHAIN LENGTHS
# Repair and hold fixing can put buffers and delay cells between two flops of
# a chain, so the search passes through them to the next scan data pin.
proc next_stop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return {}
}

set plusargs {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        set stop [next_stop $net]
        if {![llength $stop]} {
            break
        }
        lassign $stop kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        incr length
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "FAIL: chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
        exit 1
    }
    puts "Scan chain $index: $length flops"
    lappend plusargs "+length$index=$length"
}

set file [open $work/chain_lengths w]
puts $file [join $plusargs " "]
close $file
