# SLICE EDGE STRIPS
# The slice abstract's obstructions on M1 to M5 stop 54 nm short of the
# slice's east and west edges. The top's detailed router took the M3 track
# in that strip as free, ran wires inside the slice along its edge, and left
# spacing violations against the obstruction that no later pass removed
# (clean-signoff-3). Each such strip is blocked at the top, on its layer.
# The north and south edges carry the slice's pins and have no strip.
# Slices stand in R0 (floorplan.tcl). Returns the number of strips blocked.
proc block_slice_edges {} {
    set block [ord::get_db_block]
    set existing [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set blocked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set slice [$inst getBBox]
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set bottom [expr {[$slice yMin] + [$box yMin]}]
            set top [expr {[$slice yMin] + [$box yMax]}]
            set strips {}
            if {[$box xMin] > 0} {
                lappend strips [list [$slice xMin] [expr {[$slice xMin] + [$box xMin]}]]
            }
            if {[$box xMax] < [$master getWidth]} {
                lappend strips [list [expr {[$slice xMin] + [$box xMax]}] [$slice xMax]]
            }
            foreach strip $strips {
                lassign $strip left right
                if {[dict exists $existing [list [$layer getName] $left $bottom $right $top]]} {
                    continue
                }
                odb::dbObstruction_create $block $layer $left $bottom $right $top
                incr blocked
            }
        }
    }
    utl::info FLW 968 "Slice edge strips blocked: $blocked."
    return $blocked
}
