# A database handle prints as its memory address, so a list sorted by handle
# changes order from one session to the next, and with it every placement or
# tie that follows. Lists of instances and nets are sorted by name instead.
proc sort_by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [$object getName] $object
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $named]] {
        lappend sorted [dict get $named $name]
    }
    return $sorted
}
