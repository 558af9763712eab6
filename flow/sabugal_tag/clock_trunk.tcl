source $::env(FLOW_LIB)/pre_cts.tcl

# The flow sources this file inside a procedure, and the procedures below
# share these names.
global block dbu trunk_master trunk_buffers band_y channel_x hop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set clock_net [$block findNet clk]

# The fabric group has kept the hclk registers in their region through
# placement. The trees' buffers join no group, and detailed placement keeps
# every other cell out of a group's region, so the group ends here and the
# registers stay where they stand.
set fabric_group [$block findGroup fabric]
if {$fabric_group ne "NULL"} {
    odb::dbGroup_destroy $fabric_group
}

proc um {value} {
    expr {round($value * $::dbu)}
}

# The tap, as band and column, that serves a sink at (x, y) dbu.
proc tap_key {x y} {
    global dbu band_y channel_x
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set band [expr {abs($y - $band_y(row)) < abs($y - $band_y(north)) ? "row" : "north"}]
    set column 0
    foreach boundary $channel_x {
        if {$x > $boundary} {
            incr column
        }
    }
    return [list $band $column]
}

# One trunk buffer at (x, y) um, driven by net from and driving a new net,
# which is returned.
proc trunk_buffer {name x y from} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {[um $x] - [$::trunk_master getWidth] / 2}] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_buffers $inst
    return $net
}

# SLICES AND BANDS
# The slices stand in two rows of four. Row 0's clock pins face the channel
# between the rows and row 1's face the north band, so the trunk runs along
# both bands, with its centre in the middle column channel.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tag_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "found [llength $slices] slices"
}
foreach inst $slices {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    lappend pin_columns [expr {$x / double($dbu)}]
    set box [$inst getBBox]
    lappend slice_bottoms [expr {[$box yMin] / double($dbu)}]
    lappend slice_tops [expr {[$box yMax] / double($dbu)}]
    lappend slice_lefts [expr {[$box xMin] / double($dbu)}]
    lappend slice_rights [expr {[$box xMax] / double($dbu)}]
}
set pin_columns [lsort -real -unique $pin_columns]
set row0_top [lindex [lsort -real $slice_tops] 0]
set row1_bottom [lindex [lsort -real $slice_bottoms] end]
set row1_top [lindex [lsort -real $slice_tops] end]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set west_band [expr {[[$block getCoreArea] xMin] / double($dbu) + 8}]
set band_y(row) [expr {($row0_top + $row1_bottom) / 2}]
set band_y(north) [expr {($row1_top + $core_top) / 2}]
set lefts [lsort -real -unique $slice_lefts]
set rights [lsort -real -unique $slice_rights]
for {set column 0} {$column < 3} {incr column} {
    lappend channel_x [expr {([lindex $rights $column] + [lindex $lefts [expr {$column + 1}]]) / 2}]
}
set centre_x [lindex $channel_x 1]
utl::info FLW 930 [format "Clock bands at y %.1f and %.1f um, centre at x %.1f um." $band_y(row) $band_y(north) $centre_x]

# SINKS
# Every sink of clk, registers and clock gates alike, goes to the tap of its
# band and column. The slices' pins are kept apart and driven from the
# column nodes below.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex $slices 0] getMaster]} {
        continue
    }
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $slices {
    [$inst findITerm clk] disconnect
}

# TRUNK
# An H from the middle column channel. The feed runs from the clk pin east
# along the row channel and climbs the middle channel to the split, halfway
# between the bands. From there one branch goes down to the row channel and
# one up to the north band, each splits east and west to the middle of a
# column pair, and each half splits again to the node above a slice column.
# Every leaf thus has the same buffers and wire lengths after the split.
# Each stretch is cut into equal hops of at most CLOCK_TRUNK_HOP um, with a
# buffer at the end of each hop, which holds the trunk's slew near the
# kit's clock slew limit and spreads the buffers along the channels.
set hop $::env(CLOCK_TRUNK_HOP)

# Buffers along the straight stretch from (x0, y0) to (x1, y1) um, the last
# one named name, and the net that it drives.
proc trunk_stretch {name net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set hops [expr {max(1, int(ceil($length / $::hop - 1e-6)))}]
    for {set index 1} {$index <= $hops} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($hops)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($hops)}]
        set net [trunk_buffer [expr {$index < $hops ? "${name}_hop$index" : $name}] $x $y $net]
    }
    return $net
}

set pair_x(0) [expr {([lindex $pin_columns 0] + [lindex $pin_columns 1]) / 2}]
set pair_x(1) [expr {([lindex $pin_columns 2] + [lindex $pin_columns 3]) / 2}]
set centre_x [expr {($pair_x(0) + $pair_x(1)) / 2}]
set climb_x [expr {[lindex $channel_x 1] - 2}]
set split_y [expr {($band_y(row) + $band_y(north)) / 2}]
utl::info FLW 934 [format "Trunk split at (%.1f, %.1f) um, pairs at x %.1f and %.1f um, hops of at most %.1f um." \
    $climb_x $split_y $pair_x(0) $pair_x(1) $hop]

set trunk_buffers {}
set net [trunk_buffer clktrunk_root $west_band $band_y(row) $clock_net]
set net [trunk_stretch clktrunk_feed $net $west_band $band_y(row) $climb_x $band_y(row)]
set split_net [trunk_stretch clktrunk_split $net $climb_x $band_y(row) $climb_x $split_y]
foreach band {row north} {
    set y $band_y($band)
    set band_net [trunk_stretch clktrunk_${band} $split_net $climb_x $split_y $centre_x $y]
    foreach side {0 1} {
        set half_net [trunk_stretch clktrunk_${band}_half$side $band_net $centre_x $y $pair_x($side) $y]
        foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            set x [lindex $pin_columns $column]
            set node($band,$column) [trunk_stretch clktrunk_${band}_node$column $half_net $pair_x($side) $y $x $y]
        }
    }
}

set pad_count $::env(CLOCK_TAP_PADS)
set taps {}
foreach key [lsort [array names node]] {
    lassign [split $key ,] band column
    set x [lindex $pin_columns $column]
    set y $band_y($band)

    # The top's registers of this column hang below the node after a few
    # pad buffers, so that they meet the slices' leaves, which lie a slice
    # tree deeper than the slice pin.
    set tap_net $node($key)
    for {set pad 0} {$pad < $pad_count} {incr pad} {
        set tap_net [trunk_buffer clktrunk_${band}_pad${column}_$pad [expr {$x + 2 + 2 * $pad}] $y $tap_net]
    }
    set tap($band,$column) [trunk_buffer clktrunk_${band}_tap$column [expr {$x + 2 + 2 * $pad_count}] $y $tap_net]
    lappend taps $tap($band,$column)
}

# Each slice's clock pin joins the node above its column.
foreach inst $slices {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set band [expr {$y / double($dbu) < $row1_bottom ? "row" : "north"}]
    set column [lsearch -real $pin_columns [expr {$x / double($dbu)}]]
    $pin connect $node($band,$column)
}

# CLOCK GATES
# A clk gate whose registers lie under several taps is split, one gate for
# each tap, so that no gated tree spans the bands or the columns. The
# original keeps the largest group and each copy shares its enables. Every
# gate then stands at the centre of its registers. The tree builder would
# also clone such a gate, but it gives the clone's net no tree. It clones no
# fixed cell, so the gates stay FIRM until the tree is built
# (clock_balance.tcl).
set gates {}
foreach inst [$block getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set all_gates {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set key [expr {[lsearch -exact $sinks [$gate findITerm CLK]] >= 0 ? [tap_key $x $y] : "all"}]
            dict lappend groups $key $iterm
        }
    }
    set keys [lsort -command [list apply {{groups a b} {
        expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }} $groups] [dict keys $groups]]
    foreach key $keys {
        if {$key eq [lindex $keys 0]} {
            set copy $gate
        } else {
            set suffix [join $key ""]
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
            foreach pin {ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_$suffix"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm [dict get $groups $key] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            lappend sinks [$copy findITerm CLK]
            utl::info FLW 933 "[$gate getName] split: [llength [dict get $groups $key]] registers under tap $key."
        }
        set xs {}
        set ys {}
        foreach iterm [dict get $groups $key] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $copy setPlacementStatus PLACED
        lappend all_gates $copy
    }
}
detailed_placement

# Each other sink joins the tap of its band and column.
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lassign [tap_key $x $y] band column
    $iterm connect $tap($band,$column)
}
foreach key [lsort [array names tap]] {
    utl::info FLW 931 "Clock tap $key: [expr {[llength [$tap($key) getITerms]] - 1}] sinks."
}
global_connect
foreach gate $all_gates {
    $gate setPlacementStatus FIRM
}

# The trunk and the trees' inner nets route on M6 and M7, which have about
# 60% of M4's and M5's resistance. The leaf nets keep the signal layers.
set_routing_layers -clock M6-M7

# The trunk's own nets, from the clk pin to the column nodes, are drawn
# 0.16 um wide, the kit's next width after the minimum (double width is not
# in its width table), at the spacing that such a wire needs. That is a
# fifth of the minimum wire's resistance. The trees below the taps keep the
# default rule. The kit's table asks 0.072 um beside a wire this wide; with
# that as the rule's spacing, sign-off's routing check found six M6
# spacings between the trunk and nets routed beside it in top-route-5, so
# the rule keeps two tracks' pitch (0.128 um) clear.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.128}
set trunk_nets [list $clock_net]
foreach inst $trunk_buffers {
    if {![string match {*_pad*} [$inst getName]] && ![string match {*_tap*} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 935 "Non-default rule on [llength $trunk_nets] trunk nets."

# TREES
# The tree builder works below the taps only, so the trunk stays as placed,
# and its long-wire repair is left out, since it would buffer the trunk.
# Gated nets and the hclk tree must be listed too, or they get no tree.
set tree_nets [lmap net $taps {$net getName}]
lappend tree_nets hclk
foreach inst [$block getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The trees carry no non-default rule. With double spacing, one tree's root
# net among stacked buffers in the row channel, where M6 and M7 also carry
# straps, overflowed its gcell tenfold and stopped global routing
# (GRT-0183).
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -clk_nets [join $tree_nets " "]]
utl::info FLW 932 "Clock trunk of [llength $trunk_buffers] buffers, [llength $tree_nets] nets for the tree builder."
