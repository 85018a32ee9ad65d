# Highlights need the GUI, so this runs as openroad -gui on the offscreen
# platform and exits itself. New cells are group 0 (green), reused spares
# group 1 (yellow), cells with a rewired input group 2 (cyan).
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups [dict create]
set section ""
set channel [open $::env(IMAGE_PATCH)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^# (\w+)} $line -> section]} {
        continue
    }
    if {$line eq ""} {
        continue
    }
    set command [lindex $line 0]
    if {$command eq "eco_cell"} {
        dict set groups [lindex $line 1] 0
    } elseif {$command eq "eco_spare"} {
        dict set groups [lindex $line 2] 1
    } elseif {$command eq "eco_connect" && $section eq "ENDPOINTS" && ![dict exists $groups [lindex $line 1]]} {
        dict set groups [lindex $line 1] 2
    }
}
close $channel

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {name group} $groups {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    gui::highlight_inst $name $group
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
    [expr {$y_max + $margin}]] {expr {$value / double($dbu)}}]
puts "Image area: $area um"
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -area $area -resolution 0.8 $::env(IMAGE_OUT)
exit
