# COLUMN CHANNELS
# The soft blockages of the column channels (tapcell.tcl) served the global
# placer only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# FABRIC DOMAIN
# Every hclk register and clock gate, found from the hclk port through its
# clock gates, joins the fabric region and moves to the nearest point inside
# it. Detailed placement then keeps them there.
set block [ord::get_db_block]
set fabric [$block findRegion fabric]
set area [lindex [$fabric getBoundaries] 0]
set group [odb::dbGroup_create $fabric fabric]
set nets [list [$block findNet hclk]]
set moved 0
set cells 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        $group addInst $inst
        incr cells
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, [$area xMin]), [$area xMax] - [$master getWidth])}]
        set inside_y [expr {min(max($y, [$area yMin]), [$area yMax] - [$master getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
        if {[string match {ICG*} [$master getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
utl::info FLW 941 "Fabric region holds $cells hclk registers and clock gates, $moved moved into it."

# FABRIC LOGIC
# Logic whose every load is in the region, or is a port pin or port buffer
# inside it, joins the region too, at the centre of its loads, working back
# from the registers. With the registers alone moved, clean-signoff-9's base
# top kept 317 of the 411 cells that load only hclk registers outside the
# west band, and 145 nets between them and the region (82 in
# clean-signoff-8) filled the row channel where it crosses the channel
# between slice columns 0 and 1 (global routing overflow 232).
proc inside_area {area x y} {
    expr {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]}
}
set members [dict create]
foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
}
set logic 0
set added 1
while {$added} {
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $members [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]
            || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set xs {}
        set ys {}
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set other [$load getInst]
                lassign [$other getLocation] x y
                if {![dict exists $members [$other getName]] && !([$other isDoNotTouch] && [inside_area $area $x $y])} {
                    set inside 0
                    break
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                if {![inside_area $area [$box xMin] [$box yMin]]} {
                    set inside 0
                }
            }
            if {!$inside} {
                break
            }
        }
        if {!$inside || ![llength $xs]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set x [expr {min(max($x, [$area xMin]), [$area xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$area yMin]), [$area yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $group addInst $inst
        dict set members [$inst getName] 1
        incr logic
        incr added
    }
}
utl::info FLW 976 "Fabric region: $logic cells of hclk logic join it."

source $::env(FLOW_LIB)/scan_stitch.tcl
