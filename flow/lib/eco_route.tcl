set eco_lib [file dirname [file normalize [info script]]]

# NETS CREATED AGAIN
# The global router marks a net for routing only if it held the net when
# its incremental session began, or if the net was created inside it.
# create_again destroys a net and creates it again under its own name,
# type, rule and pins, so that the router routes it anew.
proc create_again {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set kept_insts {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept_insts $inst
        }
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
    $net setDoNotTouch $kept
    foreach inst $kept_insts {
        $inst setDoNotTouch 1
    }
    return $net
}

# ROUTE
# The detailed router can stop on DRT-1231 at a pin that the ECO did not
# touch (clean-signoff-7 and clean-signoff-8, both in the third iteration).
# A worker takes a pin where a wire of the net ends on it, but keeps only
# the pin's access points inside its own box. The likely cause is a wire of
# the first route that meets the pin away from this run's access points,
# with a worker's edge between the two. The ECO then runs again in a fresh
# OpenROAD from its own input, with that pin's net among the nets that lose
# their wires (ECO_ROUTE_RESTARTED), at most three times and never twice
# for one pin.
# A route started again from the stopped run's database, in the same
# process or in a fresh one, began with 13,727 violations against 2,272 on
# clean-signoff-8's base top, so the ECO starts over instead.
proc pin_net {pin_name} {
    set block [ord::get_db_block]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc route_eco {} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -droute_end_iter 30 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
        error $message
    }
    set restarted [expr {[info exists ::env(ECO_ROUTE_RESTARTED)] ? $::env(ECO_ROUTE_RESTARTED) : ""}]
    if {[pin_net $pin_name] eq "NULL" || $pin_name in $restarted || [llength $restarted] >= 3} {
        error "The detailed router stopped on DRT-1231 at $pin_name, after restarts for: $restarted"
    }
    set ::env(ECO_ROUTE_RESTARTED) [concat $restarted [list $pin_name]]
    utl::warn FLW 974 "Detailed route stopped on DRT-1231 at $pin_name; the ECO runs again with the pin's net routed anew."
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) -no_splash $::eco_lib/eco_repair.tcl >@ stdout 2>@ stderr
    utl::info FLW 975 "The ECO's second run wrote the database; this run ends."
    exit
}

# Nets named in the router's violation report
proc drc_nets {file} {
    set nets [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        foreach name [regexp -all -inline {net:(\S+)} $line] {
            if {![string match net:* $name]} {
                dict set nets $name 1
            }
        }
    }
    close $channel
    return [dict keys $nets]
}

# SLICE EDGE VIAS
# A top wire can climb to M7 on the first M7 track inside a slice's east
# or west edge, which runs over the slice: the via's M6 enclosure then
# reaches into the slice's M6 obstruction. The detailed router reports the
# short but did not move the via in 30 iterations nor in two clean-up
# rounds (clean-signoff-9, final top, 43 nm at the west edge of u_slice4).
# For each such short, V6 is blocked over the short's width inside the
# slice, 1 um above and below it, so that the net's new route takes
# another track. No via of another net can stand there, since its
# enclosure would make the same short.
# edge_shorts lists the M6 shorts between a net and an obstruction within
# 0.1 um of a slice's east or west edge, from the router's report.
proc edge_shorts {report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set shorts {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![regexp {violation type: Short} [lindex $lines $i]]} {
            continue
        }
        set srcs [lindex $lines [expr {$i + 1}]]
        set where [lindex $lines [expr {$i + 2}]]
        if {![string match *obstruction:* $srcs] || ![regexp {net:(\S+)} $srcs -> name]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer M6} $where -> x1 y1 x2 y2]} {
            continue
        }
        set x1 [expr {round($x1 * $dbu)}]
        set x2 [expr {round($x2 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set y2 [expr {round($y2 * $dbu)}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set slice [$inst getBBox]
            if {$x2 <= [$slice xMin] || $x1 >= [$slice xMax] || $y2 <= [$slice yMin] || $y1 >= [$slice yMax]} {
                continue
            }
            if {$x1 <= [$slice xMin] + 100} {
                lappend shorts [list $name $inst west [$slice xMin] $x1 $y1 $x2 $y2]
            } elseif {$x2 >= [$slice xMax] - 100} {
                lappend shorts [list $name $inst east [$slice xMax] $x1 $y1 $x2 $y2]
            }
        }
    }
    return $shorts
}

# block_edge_vias returns the number of boxes.
proc block_edge_vias {report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set cut [$tech findLayer V6]
    set dbu [$tech getDbUnitsPerMicron]
    set boxes [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $cut} {
            dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    set blocked 0
    foreach short [edge_shorts $report] {
        lassign $short name inst side edge x1 y1 x2 y2
        set slice [$inst getBBox]
        set left [expr {max($x1, [$slice xMin])}]
        set right [expr {min($x2, [$slice xMax])}]
        set box [list $left [expr {$y1 - 1000}] $right [expr {$y2 + 1000}]]
        if {[dict exists $boxes $box]} {
            continue
        }
        dict set boxes $box 1
        odb::dbObstruction_create $block $cut {*}$box
        utl::info FLW 977 "Slice edge via blocked on V6 at [$inst getName]: [expr {$left / double($dbu)}] to [expr {$right / double($dbu)}] um, around y [expr {$y1 / double($dbu)}] um."
        incr blocked
    }
    return $blocked
}

# The V6 block alone did not move the via (clean-signoff-9): the global
# router's guides put the net's M7 run and its via from M6 into the gcell
# column that holds the slice edge, whose M7 tracks all lie over the
# slice. Each M6 or M7 guide of the net that is one gcell wide and holds
# the edge gets a copy in the column next to it outside the slice, so that the detailed router can
# climb to M7 on a track outside the slice. Returns the number of guides
# added.
proc widen_edge_guides {report} {
    set block [ord::get_db_block]
    set added 0
    set done [dict create]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
    foreach short [edge_shorts $report] {
        lassign $short name inst side edge
        if {[dict exists $done $name]} {
            continue
        }
        dict set done $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getName] ni {M6 M7}} {
                continue
            }
            set box [$guide getBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            if {[$box xMin] > $edge || [$box xMax] <= $edge || $width > $gcell} {
                continue
            }
            if {$side eq "west"} {
                set left [expr {[$box xMin] - $width}]
                set right [$box xMin]
            } else {
                set left [$box xMax]
                set right [expr {[$box xMax] + $width}]
            }
            set rect [odb::Rect]
            $rect init $left [$box yMin] $right [$box yMax]
            odb::dbGuide_create $net $layer [$guide getViaLayer] $rect 0
            incr added
        }
        utl::info FLW 978 "Guides of $name widened outside the $side edge of [$inst getName]."
    }
    return $added
}

# ROUTE, CLEAN-UP ROUNDS, FILL
proc finish_eco {route_needed} {
    set block [ord::get_db_block]
    # Swaps alone keep every wire, and the detailed router does not run.
    file delete -force $::env(REPORTS_DIR)/eco_repair_drc.rpt
    if {!$route_needed} {
        utl::info FLW 973 "No net to route again; the detailed router does not run."
    } else {
        route_eco
        if {![file exists $::env(REPORTS_DIR)/eco_repair_drc.rpt]} {
            error "The detailed router wrote no violation report."
        }
    }

    # CLEAN-UP ROUNDS
    # Where the router leaves violations, the nets that it names lose their
    # wires and are routed again from a fresh start, up to two more times.
    # A net whose wires are destroyed keeps its guides, since the global router
    # marks no such net for routing. Where the first clean-up round leaves
    # violations on exactly the nets that it routed again, the second would
    # repeat it on the same guides: in clean-signoff-2 it left the same
    # violations at the slice edge. The second round then creates those nets
    # again inside the session, so that the global router gives them new
    # guides.
    set routed_before {}
    set rounds [expr {[file exists $::env(REPORTS_DIR)/eco_repair_drc.rpt] ? 2 : 0}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set names [drc_nets $::env(REPORTS_DIR)/eco_repair_drc.rpt]
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![string match clktrunk_* $name] && $name ne "clk"} {
                lappend nets $net
            }
        }
        if {![llength $nets]} {
            break
        }
        set routed [lsort [lmap net $nets {$net getName}]]
        utl::info FLW 961 "Clean-up round $round: [llength $nets] nets with violations routed again: $routed"
        file copy -force $::env(REPORTS_DIR)/eco_repair_drc.rpt $::env(REPORTS_DIR)/eco_repair_drc_$round.rpt
        block_edge_vias $::env(REPORTS_DIR)/eco_repair_drc.rpt
        global_route -start_incremental
        # A net with a short at a slice edge keeps its widened guides and is
        # not created again: in clean-signoff-9 the router crashed (signal
        # 11) twice, in the third iteration after creating such a net again.
        if {$routed eq $routed_before} {
            set edge_nets [lsort -unique [lmap short [edge_shorts $::env(REPORTS_DIR)/eco_repair_drc.rpt] {lindex $short 0}]]
            utl::info FLW 967 "The same nets as in the round before, created again for new guides, except those with a short at a slice edge: $edge_nets"
            set nets [lmap net $nets {expr {[$net getName] in $edge_nets ? $net : [create_again $net]}}]
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        widen_edge_guides $::env(REPORTS_DIR)/eco_repair_drc_$round.rpt
        set routed_before $routed
        route_eco
    }

    # FILL
    # The final report extracts and times the result. An estimate here from
    # the incremental global routes stopped a run at a net that the ECO had
    # added ("key not known in dictionary", final-slice-2).
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
