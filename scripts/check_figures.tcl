set database $::env(TARGETS_DB)
set report_path $::env(TARGETS_REPORT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# TARGETS
# Cell area and power stay below release 1.0, whose figures are those of
# sign-off's run signoff_release (base revision by default, the ring-down
# revision's given by TARGETS_RELEASE_AREA and TARGETS_RELEASE_POWER).
set release_cell_area [expr {[info exists ::env(TARGETS_RELEASE_AREA)] ? $::env(TARGETS_RELEASE_AREA) : 869453.0}]
set release_power [expr {[info exists ::env(TARGETS_RELEASE_POWER)] ? $::env(TARGETS_RELEASE_POWER) : 99.33}]
set setup_target 0.235
set hold_target 0.0

# CELL AREA
# Standard cells, with macros and fill left out, as sign-off counts
# cell_area_um2
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
puts [format "Cell area: %.1f um2 of standard cells in %s" $cell_area $database]
if {$cell_area >= $release_cell_area} {
    fail [format "cell area %.1f um2 is not below release 1.0's %.0f um2" $cell_area $release_cell_area]
}

# SIGN-OFF REPORT
# Python reads the JSON, as no Tcl parser is among the project's tools. The
# report must have been made on this very database, or its power and slack
# belong to another layout.
set reader {
import json, sys
report = json.load(open(sys.argv[1]))
for section in ("figures", "inputs"):
    for key, value in report[section].items():
        print(section, key, value, sep="\t")
}
set report {}
set report_read 0
if {![file readable $report_path]} {
    fail "sign-off report $report_path is missing or unreadable"
} elseif {[catch {exec python3 -c $reader $report_path} output]} {
    fail "sign-off report $report_path could not be read: [lindex [split [string trim $output] \n] end]"
} else {
    foreach line [split $output \n] {
        lassign [split $line \t] section key value
        dict set report $section $key $value
    }
    set report_read 1
    set digest [lindex [exec sha256sum $database] 0]
    set judged {}
    if {[dict exists $report inputs]} {
        dict for {path hash} [dict get $report inputs] {
            if {$hash eq $digest} {
                lappend judged $path
            }
        }
    }
    if {![llength $judged]} {
        fail "sign-off report $report_path was not made on $database"
    } else {
        puts "Report: $report_path, made on [join $judged {, }]"
    }
}
set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]

set values {}
if {$report_read} {
    foreach name {power_mw clock_power_mw setup_slack_ns hold_slack_ns} {
        if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
            fail "sign-off report $report_path has no figure $name"
        } else {
            dict set values $name [dict get $figures $name]
        }
    }
}
if {[dict exists $figures cell_area_um2]} {
    puts [format "Cell area in the report: %.1f um2" [dict get $figures cell_area_um2]]
}

# POWER AND SLACK
if {[dict exists $values power_mw]} {
    set power [dict get $values power_mw]
    set line [format "Power: %.3f mW" $power]
    if {[dict exists $values clock_power_mw]} {
        append line [format ", clock %.3f mW" [dict get $values clock_power_mw]]
    }
    puts $line
    if {$power >= $release_power} {
        fail [format "power %.3f mW is not below release 1.0's %.2f mW" $power $release_power]
    }
}
if {[dict exists $values setup_slack_ns]} {
    set setup [dict get $values setup_slack_ns]
    puts [format "Setup slack: %+.3f ns" $setup]
    if {$setup < $setup_target} {
        fail [format "setup slack %+.3f ns, the target is at least %+.3f ns" $setup $setup_target]
    }
}
if {[dict exists $values hold_slack_ns]} {
    set hold [dict get $values hold_slack_ns]
    puts [format "Hold slack: %+.3f ns" $hold]
    if {$hold < $hold_target} {
        fail [format "hold slack %+.3f ns, the target is at least %.3f ns" $hold $hold_target]
    }
}

# RESULT
if {[llength $failures]} {
    puts "check_figures: [llength $failures] failures in $database"
    exit 1
}
puts "check_figures: $database meets the area, power and slack targets"
