proc bus_bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set bit [$bterm getName]
        if {[string first "$name\[" $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} {
        error "no port named $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Track positions (dbu) of a layer across the die: x for a vertical layer.
proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# Index of the free track nearest to target, marked as taken in used.
proc take_track {tracks target used_name} {
    upvar $used_name used
    set slot [expr {max([lsearch -sorted -integer -bisect $tracks $target], 0)}]
    if {$slot + 1 < [llength $tracks] &&
        abs([lindex $tracks [expr {$slot + 1}]] - $target) < abs([lindex $tracks $slot] - $target)} {
        incr slot
    }
    while {[dict exists $used $slot]} {
        incr slot
    }
    dict set used $slot 1
    return [lindex $tracks $slot]
}

# Puts a pin on a die edge with its centre line at position (dbu), reaching
# 0.192 um into the die.
proc place_edge_pin {name edge layer position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set depth [expr {round(0.192 * $dbu)}]
    switch $edge {
        south { set center [list $position [expr {[$die yMin] + $depth / 2}]] }
        north { set center [list $position [expr {[$die yMax] - $depth / 2}]] }
        west { set center [list [expr {[$die xMin] + $depth / 2}] $position] }
        east { set center [list [expr {[$die xMax] - $depth / 2}] $position] }
    }
    if {$edge in {south north}} {
        set size [list $width $depth]
    } else {
        set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [lmap value $center {expr {$value / double($dbu)}}] \
        -pin_size [lmap value $size {expr {$value / double($dbu)}}]
}

# Places pins in the order given, spread evenly over [low, high] um along a
# die edge, each on the nearest free track of its layer.
proc place_pin_row {pins edge layer low high} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [track_grid $layer]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($high - $low) / double($count - 1) : 0.0}]
    set used {}
    set index 0
    foreach pin $pins {
        set target [expr {round(($low + $index * $step) * $dbu)}]
        place_edge_pin $pin $edge $layer [take_track $tracks $target used]
        incr index
    }
}
