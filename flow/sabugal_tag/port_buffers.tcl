# Each tag port gets one buffer in the band between the south edge and row 0,
# as close under its pin as the band's rows allow. An input port drives its
# buffer, which drives the slice pin; a slice output drives the buffer, which
# drives the port. The buffers are placed here, legal and FIRM, so that the
# placer keeps them under their pins, and their nets are left alone by
# repair, so row 1's nets stay plain M7 wires over row 0.
global free filled site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# A row 1 input drives about 120 um of M7 up to its slice pin.
set strong_master [$db findMaster BUFx4_ASAP7_75t_R]
set plain_master [$db findMaster BUFx2_ASAP7_75t_R]

# BAND
# The band's rows are those below the lowest slice's halo. Cells already
# placed in them (taps and end caps) are kept clear of.
set slice_bottom {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tag_slice"} {
        lappend slice_bottom [[$inst getBBox] yMin]
    }
}
set slice_bottom [tcl::mathfunc::min {*}$slice_bottom]

set rows {}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $slice_bottom - $halo} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
    error "no rows below the slices for the port buffers"
}
set site [lindex $rows 0 4]

# Free spans of each row, in dbu, as a sorted list of {from to}.
set index 0
foreach row $rows {
    lassign $row y from to
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1 && [$box xMax] > $from && [$box xMin] < $to} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set spans {}
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $from} {
            lappend spans [list $from $left]
        }
        set from [expr {max($from, $right)}]
    }
    if {$to > $from} {
        lappend spans [list $from $to]
    }
    set free($index) $spans
    set filled($index) 0
    incr index
}

# Position nearest to target for a cell of width in row index, or {} if the
# row has no room. One empty site is left on each side of every buffer for
# pin access.
proc nearest_spot {index target width} {
    global free site
    set best {}
    foreach span $free($index) {
        lassign $span from to
        set low [expr {$from + $site}]
        set high [expr {$to - $site - $width}]
        if {$high < $low} {
            continue
        }
        set x [expr {min(max($target, $low), $high)}]
        set x [expr {$low + ($x - $low) / $site * $site}]
        if {$best eq "" || abs($x - $target) < abs($best - $target)} {
            set best $x
        }
    }
    return $best
}

proc take_spot {index x width} {
    global free site
    set spans {}
    foreach span $free($index) {
        lassign $span from to
        if {$x >= $from && $x + $width <= $to} {
            if {$x > $from} {
                lappend spans [list $from $x]
            }
            if {$to > $x + $width} {
                lappend spans [list [expr {$x + $width}] $to]
            }
        } else {
            lappend spans $span
        }
    }
    set free($index) $spans
}

# BUFFERS
# Ports are taken west to east, each into the row where its buffer lands
# nearest under the pin; of rows that tie, the one with the fewest buffers
# wins, which spreads the buffers over the band for pin access.
set ports {}
foreach bterm [$block getBTerms] {
    if {![string match {tag_*} [$bterm getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

set count 0
set worst 0
foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry pin_x bterm
    set net [$bterm getNet]
    set slice_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tag_slice"} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq "" || [llength [$net getITerms]] != 1} {
        error "[$bterm getName] does not reach exactly one slice pin"
    }
    lassign [$slice_pin getAvgXY] found slice_x slice_y
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [expr {$input && $slice_y > $die_middle ? $strong_master : $plain_master}]
    set width [$master getWidth]

    set target [expr {$pin_x - $width / 2}]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set x [nearest_spot $index $target $width]
        if {$x eq ""} {
            continue
        }
        set cost [list [expr {abs($x - $target)}] $filled($index)]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 2 0] ||
            ([lindex $cost 0] == [lindex $best 2 0] && [lindex $cost 1] < [lindex $best 2 1])} {
            set best [list $index $x $cost]
        }
    }
    if {$best eq ""} {
        error "no room in the band for the buffer of [$bterm getName]"
    }
    lassign $best index x
    take_spot $index $x $width
    incr filled($index)
    set worst [expr {max($worst, abs($x - $target))}]

    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block ${name}slice]
    $net setDoNotTouch 0
    $slice_pin disconnect
    $slice_pin connect $inner
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set row [lindex $rows $index]
    $buffer setOrient [lindex $row 3]
    $buffer setLocation $x [lindex $row 0]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    incr count
}
utl::info FLW 940 [format "%d tag port buffers in %d band rows, at most %.2f um beside their pins." \
    $count [llength $rows] [expr {$worst / double($dbu)}]]

# ROW 1 REPEATERS
# A row 1 slice output drives about 125 um of M7 over row 0 to its band
# buffer. In top-route-5 that was 22 to 30 fF, and the slice's drivers gave
# up to 0.36 ns of slew at the band buffers. Each such net gets a repeater in
# the row channel, under its slice pin.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_R]
set slice_tops {}
set slice_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tag_slice"} {
        lappend slice_tops [[$inst getBBox] yMax]
        lappend slice_bottoms [[$inst getBBox] yMin]
    }
}
set row0_top [tcl::mathfunc::min {*}$slice_tops]
set row1_bottom [tcl::mathfunc::max {*}$slice_bottoms]
set first_channel_row [llength $rows]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row0_top + $halo && [$box yMax] <= $row1_bottom - $halo} {
        lappend channel_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
}
# Top row first, nearest the slice pins.
set channel_rows [lsort -integer -decreasing -index 0 $channel_rows]
if {![llength $channel_rows]} {
    error "no rows in the row channel for the repeaters"
}
set index $first_channel_row
foreach row $channel_rows {
    lassign $row y from to
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1 && [$box xMax] > $from && [$box xMin] < $to} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set spans {}
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $from} {
            lappend spans [list $from $left]
        }
        set from [expr {max($from, $right)}]
    }
    if {$to > $from} {
        lappend spans [list $from $to]
    }
    set free($index) $spans
    lappend rows $row
    incr index
}

set repeaters 0
set worst 0
set width [$repeater_master getWidth]
foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry pin_x bterm
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set inner [[$buffer findITerm A] getNet]
    set slice_pin ""
    foreach iterm [$inner getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tag_slice"} {
            set slice_pin $iterm
        }
    }
    lassign [$slice_pin getAvgXY] found slice_x slice_y
    if {$slice_y < $die_middle} {
        continue
    }
    set target [expr {$slice_x - $width / 2}]
    set best {}
    for {set index $first_channel_row} {$index < [llength $rows]} {incr index} {
        set x [nearest_spot $index $target $width]
        if {$x ne "" && ($best eq "" || abs($x - $target) < [lindex $best 2])} {
            set best [list $index $x [expr {abs($x - $target)}]]
        }
    }
    if {$best eq ""} {
        error "no room in the row channel for the repeater of [$bterm getName]"
    }
    lassign $best index x
    take_spot $index $x $width
    set worst [expr {max($worst, abs($x - $target))}]

    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set repeater [odb::dbInst_create $block $repeater_master tag_repeater_$name]
    set outer [odb::dbNet_create $block ${name}row1]
    $inner setDoNotTouch 0
    $slice_pin disconnect
    $slice_pin connect $outer
    [$repeater findITerm A] connect $outer
    [$repeater findITerm Y] connect $inner
    set row [lindex $rows $index]
    $repeater setOrient [lindex $row 3]
    $repeater setLocation $x [lindex $row 0]
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    $inner setDoNotTouch 1
    $outer setDoNotTouch 1
    incr repeaters
}
utl::info FLW 949 [format "%d row 1 tag outputs repeated in %d channel rows, at most %.2f um beside their slice pins." \
    $repeaters [llength $channel_rows] [expr {$worst / double($dbu)}]]
