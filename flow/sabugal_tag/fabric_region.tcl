# FABRIC REGION AFTER THE TREE
# The fabric group ends before the clock tree (clock_trunk.tcl), since the
# tree's buffers join no group and detailed placement keeps every other cell
# out of a group's region. Later legalizations (the tree's, the repairs',
# the routed-database ECO's) then moved a few hclk registers out of the
# region, away from their leaf buffers (top-route-5: six cells, and clock
# slew over the limit on five pins). fabric_pull_in puts them back: every
# cell that stands in the region joins a group for one detailed placement,
# together with the hclk registers and gates outside it, so that only those
# move in and no other cell is pushed out. The group ends again afterwards.
# It returns the cells that moved.

# hclk registers and clock gates, through the tree's buffers and the gates,
# as the floorplan check finds them.
proc fabric_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set nets [list [$block findNet hclk]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
                set output [$inst findITerm [expr {[string match {ICG*} $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                if {[string match {BUF*} $master]} {
                    continue
                }
            }
            lappend cells $inst
        }
    }
    return $cells
}

proc fabric_pull_in {} {
    set block [ord::get_db_block]
    set region [$block findRegion fabric]
    if {$region eq "NULL"} {
        error "no region named fabric"
    }
    set area [lindex [$region getBoundaries] 0]
    set outside {}
    set before [dict create]
    foreach inst [fabric_cells] {
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
            lappend outside $inst
        }
    }
    if {![llength $outside]} {
        utl::info FLW 950 "Fabric region: every hclk register and gate inside."
        return {}
    }
    set group [odb::dbGroup_create $region fabric_pull_in]
    set members 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            $group addInst $inst
            incr members
        }
    }
    foreach inst $outside {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        $group addInst $inst
        dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    odb::dbGroup_destroy $group
    set moved {}
    foreach inst $outside {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
            lappend moved $inst
        }
    }
    utl::info FLW 951 "Fabric region: [llength $outside] hclk cells were outside, [llength $moved] moved back in, $members cells held in place."
    return $moved
}
