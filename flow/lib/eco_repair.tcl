source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

# Hold, slew and capacitance left on the routed database are repaired with
# the extracted parasitics of the last report, each corner with its own.
# New and resized cells are legalized around the cells already placed, which
# stay where they are, and only nets whose pins changed are routed again.
# The SDC takes each port budget's reference register at the mean clock
# arrival when it is read, so the parasitics come first, as in sign-off, and
# again after it, since a load that the SDC sets is timed only once they are
# read again. With the SDC first, the base top of clean-signoff-11 counted
# ha0_rsp_ready's budget from a register 27.8 ps before the mean at SS and
# read +10.6 ps of setup to u_ha0_egress.held_reg[15] where sign-off read
# -17.1 ps.
set ::clock_tree_built 1
proc read_eco_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
}
read_eco_parasitics
read_sdc $::env(FLOW_SDC)
read_eco_parasitics
set_propagated_clock [all_clocks]
# The flow's stages set the cells that repair may not use; a script run on
# its own must set them too. Without this the ECO of top-route-5 buffered
# 100 to 150 um nets with HB1xp67 delay cells (0.70 ns of slew).
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Every edit below happens inside one incremental global routing session, so
# that the router routes each net that an edit creates or changes. Clock
# leaves split before the session began were left without routes and open
# (top-route-6b).
# A top routed before its slice edge strips were blocked gets them here,
# and the router moves the wires that stand in them.
set strips_blocked 0
if {[file exists $::env(BLOCK_DIR)/slice_edges.tcl]} {
    source $::env(BLOCK_DIR)/slice_edges.tcl
    set strips_blocked [block_slice_edges]
}

# A swap between threshold-voltage flavours of one cell keeps its
# footprint and pins, so the cell stays where it is and keeps its wires.
proc twin_masters {a b} {
    set flavour {_ASAP7_75t_(L|R|SL)$}
    return [expr {[regsub $flavour [$a getName] {}] eq [regsub $flavour [$b getName] {}]
        && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
}

# SLEW SWAPS
# A logic cell that drives a load over the slew limit first takes its SLVT
# twin. The swap keeps the cell's footprint, pins and wires, so repair below
# inserts buffers, which must be routed, only where the swaps are not enough.
# The swaps come before the incremental global routing session: in the
# trial with the swap inside it, four nets lost their wires and had to be
# routed again.
# In clean-signoff-7 the base slice's ECO inserted 15 buffers on nine nets
# for 2.8 ps of slew over the limit, and routing them again stopped the
# detailed router on DRT-1231 at a pin that the ECO had not touched.
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]
                || [[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
                continue
            }
            dict set drivers [$inst getName] $inst
        }
    }
    return [dict values $drivers]
}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
    set round_swaps 0
    foreach inst [slew_drivers] {
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr round_swaps
        }
    }
    utl::info FLW 971 "Slew swaps, round $round: $round_swaps drivers took their SLVT twin."
    incr slew_swaps $round_swaps
    if {$round_swaps == 0} {
        break
    }
}

remove_fillers
global_route -start_incremental



# TAG PORT BUFFERS
# The tag nets are kept from repair (port_buffers.tcl). Where a port buffer
# or a row 1 repeater still leaves a load over the slew limit, it takes its
# SLVT twin, and in a second round the next size up, which detailed
# placement legalizes beside its place.
proc kept_slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [get_name [get_cells -of_objects $driver]]
            if {[string match port_buffer_* $inst] || [string match tag_repeater_* $inst]} {
                dict set drivers $inst 1
            }
        }
    }
    return [dict keys $drivers]
}
# A tag net that the global router sent round a slice while it removed
# overflow keeps that detour through every later repair. In clean-signoff-3
# three row 1 outputs of u_slice7 ran 268 um on M2 and M3 past the east
# edge, not 127 um on M7 over row 0, with 612 ps of slew at their port
# buffers. Where a kept driver's guides reach more than 20 um beyond its
# net's pins, the net is created again before any swap.
set detour_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set detoured [dict create]
foreach name [kept_slew_drivers] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set pins_x {}
        set pins_y {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend pins_x $x
            lappend pins_y $y
        }
        set reach 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set reach [tcl::mathfunc::max $reach \
                [expr {[tcl::mathfunc::min {*}$pins_x] - [$box xMin]}] [expr {[$box xMax] - [tcl::mathfunc::max {*}$pins_x]}] \
                [expr {[tcl::mathfunc::min {*}$pins_y] - [$box yMin]}] [expr {[$box yMax] - [tcl::mathfunc::max {*}$pins_y]}]]
        }
        if {$reach > $detour_reach} {
            dict set detoured [$net getName] 1
            create_again $net
        }
    }
}
utl::info FLW 969 "Detoured tag nets created again: [dict size $detoured] ([dict keys $detoured])."

# A third round takes BUFx6f to BUFx12f: in clean-signoff-9 the base top's
# port buffer of tag_rsp_data[1303], a BUFx6f in SLVT in the south band,
# gave 326 ps of slew at SS at u_slice5's pin 131 um north, against 320.
foreach {round pattern replacement} {1 {_ASAP7_75t_[RL]$} _ASAP7_75t_SL 2 {^BUFx(2|4)_} BUFx6f_ 3 {^BUFx6f_} BUFx12f_} {
    set swapped 0
    foreach name [kept_slew_drivers] {
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        set new_name [regsub $pattern $master_name $replacement]
        set master [[ord::get_db] findMaster $new_name]
        if {$new_name eq $master_name || $master eq "NULL"} {
            continue
        }
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr swapped
    }
    utl::info FLW 962 "Tag port buffers, round $round: $swapped swapped."
}

# CLOCK LEAVES
# A register far from its leaf buffer gets its clock over a long wire. In
# top-route-6 two gated registers of u_cfg_bridge, 59 and 74 um from their
# leaf buffer, saw 63 ps of clock slew at TT against 60. Where the level
# sets CLOCK_LEAF_REACH, registers farther than that many um from their
# leaf's driver get a buffer of their own at their centre, before the hold
# repair below.
# Clock gates stay where they are. The tap balance hangs a late gate high in
# its tap's tree, far from that net's driver, and a buffer ahead of it would
# delay all its registers again: in clean-signoff-8 the final top's ECO put
# the gates of u_bm_arbiter.gen_hold[1] and gen_stage[1], 66 and 76 um out,
# behind a new buffer, which made their 96 registers 26 ps later and gave
# 52.4 ps of port skew against 50.
if {[info exists ::env(CLOCK_LEAF_REACH)] && $::env(CLOCK_LEAF_REACH) ne ""} {
    set reach [expr {round($::env(CLOCK_LEAF_REACH) * [$block getDbUnitsPerMicron])}]

    # A leaf routed on M2 is slow well within that reach. In clean-signoff-4
    # a 51 um leaf with 53 um of M2 gave eight registers 65 ps of clock slew
    # at TT. Registers whose clock slew, at the slowest corner loaded, is over
    # CLOCK_LEAF_SLEW count as far too.
    set slow_clock [dict create]
    if {[info exists ::env(CLOCK_LEAF_SLEW)] && $::env(CLOCK_LEAF_SLEW) ne ""} {
        foreach pin [get_pins -quiet -hierarchical */CLK] {
            if {[get_property $pin slew_max] > $::env(CLOCK_LEAF_SLEW)} {
                dict set slow_clock [[[sta::sta_to_db_pin $pin] getInst] getName] 1
            }
        }
        utl::info FLW 970 "Registers over $::env(CLOCK_LEAF_SLEW) ps of clock slew: [dict size $slow_clock]."
    }
    proc leaf_register {iterm} {
        set master [[$iterm getInst] getMaster]
        return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    }
    set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clktrunk_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![leaf_register $iterm]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach
                || [dict exists $slow_clock [[$iterm getInst] getName]]} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

        # A register on the way to the new buffer joins it when it is nearer
        # to it than to the leaf's driver. In clean-signoff-3 one such
        # register, 53 um out, stayed on a leaf that the new buffer had
        # lengthened to 77 um, and saw 78 ps of clock slew at TT.
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![leaf_register $iterm] || $iterm in $far} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
                lappend far $iterm
            }
        }
        # Names go on from those that earlier rounds gave.
        while {[$block findInst clkleaf_buffer_$split] ne "NULL" || [$block findNet clkleaf_net_$split] ne "NULL"} {
            incr split
        }
        set buffer [odb::dbInst_create $block $leaf_master clkleaf_buffer_$split]
        set leaf [odb::dbNet_create $block clkleaf_net_$split]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $leaf
        }
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        utl::info FLW 963 "Clock leaf [$net getName]: [llength $far] registers beyond $::env(CLOCK_LEAF_REACH) um, slow or nearer the new buffer, buffer clkleaf_buffer_$split."
        incr split
    }
    global_connect
}

# REPAIR
set_dont_touch [get_nets -quiet -hierarchical clktrunk_*]
# New nets carry no extracted parasitics, so the new buffers are sized
# without their wires (EST-0027); the margins leave room for them. The
# margins also make repair buffer nets within them of the limits, so repair
# runs only where a violation is left: in the trial of the swaps above on
# clean-signoff-7's base slice, one swap cleared its three slew violations,
# and repair would still have inserted 13 buffers for eight nets within
# the margin.
# (sta::max_fanout_violation_count stopped the trial with signal 11, so the
# violators are counted in the report.)
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set drv_left [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
if {$drv_left > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
} else {
    utl::info FLW 972 "No slew, capacitance or fanout violation is left, so repair_design does not run."
}
# Setup misses that the threshold-voltage swaps could not mend are sized
# here where the level asks for it (the final top, whose slices' views
# changed after its placement).
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -repair_tns 100

# HOLD AT KEPT TAG PINS
# Repair leaves the tag nets alone (port_buffers.tcl), so a hold miss at a
# slice pin that a port buffer drives directly stays: in clean-signoff-9
# the base top read -1.0 ps at FF from tag_rd_ready[1] to
# u_slice1/tag_rd_ready (RSZ-0064 in four rounds; -4.7 ps in the flow's
# report). Each slice input on a kept net that a port buffer drives, with
# a hold miss here and setup slack over 100 ps, gets a buffer of its own
# beside the pin, on a kept net of its own.
set kept_hold 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
            continue
        }
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match port_buffer_* [[$other getInst] getName]]} {
                set driven 1
            }
        }
        if {!$driven} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= 0 || $setup <= 100} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        $net setDoNotTouch 0
        # insert_buffer appends a number to the name that it is given.
        set inserted [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin_name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name kept_hold_buffer_$kept_hold]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} {
            error "No buffer was inserted at $pin_name."
        }
        $net setDoNotTouch 1
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isOutputSignal]} {
                [$buffer_pin getNet] setDoNotTouch 1
            }
        }
        utl::info FLW 979 "Kept tag pin $pin_name: hold slack $hold ps, setup slack $setup ps, buffer [$buffer getName]."
        incr kept_hold
    }
}

# LEGALIZE
# Cells of the routed design are locked while the new and resized ones find
# their sites. A resized cell that was FIRM, such as a tag port buffer or row
# 1 repeater that took the next size up, is released for legalization too,
# or it stays where it overlaps its neighbour (base top, DPL-0033).
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    if {[twin_masters [lindex [dict get $before $name] 0] [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
# At the top, hclk registers that earlier legalizations moved out of the
# fabric region go back into it (fabric_region.tcl).
if {[file exists $::env(BLOCK_DIR)/fabric_region.tcl]} {
    source $::env(BLOCK_DIR)/fabric_region.tcl
    fabric_pull_in
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# REROUTE
# Nets that gained or lost a pin, or touch a new, resized or moved cell,
# lose their wires and are routed again. A cell that only took another
# threshold-voltage flavour keeps its wires.
set changed [dict create]
foreach name [dict keys $detoured] {
    dict set changed $name [$block findNet $name]
}
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]
              && ![twin_masters [lindex [dict get $before $name] 0] [$inst getMaster]]} {
        incr resized
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
        incr swapped
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation] ||
        ![twin_masters [lindex [dict get $before $name] 0] [$inst getMaster]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} &&
        (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set changed $name $net
    }
}
# Nets left without a route by an earlier round are routed again too. The
# global router holds only the nets that had guides when the session began,
# or that were created inside it, and marks no other net for routing: two
# clock leaves made in top-eco round 2, before its session, stayed without
# wire or guides through round 3, where a pin of each was only connected
# again. Each such net is therefore destroyed and created again under its
# own name and type, with the same pins.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [dict exists $pins_before [$net getName]] && ![dict exists $detoured [$net getName]] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set net [create_again $net]
        dict set changed [$net getName] $net
        utl::info FLW 965 "Net [$net getName] had no route and is created again for the router."
    }
}
# Nets of pins where an earlier run of this ECO stopped the router
if {[info exists ::env(ECO_ROUTE_RESTARTED)]} {
    foreach pin_name $::env(ECO_ROUTE_RESTARTED) {
        set net [pin_net $pin_name]
        if {$net ne "NULL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 960 "ECO added $added cells, resized $resized, swapped $swapped and moved $moved, [dict size $changed] nets to route again."

# A round that changes nothing leaves the database as it was, and the rounds
# after it would find the same, so make stops the rounds there.
set idle_file $::env(RESULTS_DIR)/eco_repair.idle
file delete -force $idle_file
if {$added == 0 && $resized == 0 && $swapped == 0 && $moved == 0 && [dict size $changed] == 0 && $strips_blocked == 0} {
    global_route -end_incremental
    close [open $idle_file w]
    utl::info FLW 966 "ECO changed nothing, the database is not written again."
    exit
}

global_route -end_incremental
finish_eco [expr {[dict size $changed] > 0 || $strips_blocked > 0}]
