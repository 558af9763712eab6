set design $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$::env(RESULTS_DIR)/$stage.odb"}]
set legalized [expr {$stage ni {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized}}]
if {[file extension $input] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}
puts "check_floorplan: $design from $input"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Die edge that a pin touches.
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} { return [list south [[$box getTechLayer] getName]] }
            if {[$box yMax] == [$die yMax]} { return [list north [[$box getTechLayer] getName]] }
            if {[$box xMin] == [$die xMin]} { return [list west [[$box getTechLayer] getName]] }
            if {[$box xMax] == [$die xMax]} { return [list east [[$box getTechLayer] getName]] }
        }
    }
    return {none none}
}

# TARGETS

switch $design {
    tag_slice {
        set outline {149 110}
        set top_layer M6
        # 50% in the base revision and 54% in the final one.
        set utilization_target [expr {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) eq "final" ? 54.0 : 50.0}]
    }
    sabugal_tag {
        set outline {656 268}
        set top_layer M7
        set utilization_target {}
    }
}
set slvt_limit 35.0
set short_row_limit [expr {[info exists ::env(TAP_ROW_MIN_WIDTH)] ? $::env(TAP_ROW_MIN_WIDTH) : 14.0}]

# OUTLINE

set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width - [lindex $outline 0]) < 0.03 * [lindex $outline 0] && abs($height - [lindex $outline 1]) < 0.03 * [lindex $outline 1]}] \
    outline [format "die %.3f x %.3f um, planned about %s x %s" $width $height {*}$outline]

# CELLS, UTILIZATION AND THRESHOLD VOLTAGE

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set plain_flops {}
set async_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match {*_SL} $name]} {
        incr slvt
    }
    switch -glob $name {
        SDFH* { lappend scan_flops $inst }
        DFFASRHQN* { incr async_flops }
        DFF* - DHL* - DLL* { lappend plain_flops [$inst getName] }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$utilization_target ne ""} {
    result [expr {$utilization <= $utilization_target}] utilization \
        [format "%.1f%% placed (%.0f um2 of cells over %.0f um2 of core less macros), %.0f%% allowed at the routed database" \
            $utilization $cell_area [expr {$core_area - $macro_area}] $utilization_target]
} else {
    puts [format "NOTE utilization: %.1f%% placed, no target at this level" $utilization]
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$slvt_share <= $slvt_limit}] slvt [format "%.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]

# SCAN
# Every flop but the reset synchronizers is a scan flop with its enable
# reaching scan_en and its scan input connected.

result [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4], $async_flops with asynchronous reset"

proc driving_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
set loose_enables 0
set loose_inputs 0
foreach inst $scan_flops {
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr loose_enables
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr loose_inputs
    }
}
result [expr {!$loose_enables && !$loose_inputs}] scan_connections \
    "$loose_enables scan enables not reaching scan_en, $loose_inputs scan inputs unconnected"

# CHAINS
# Once stitched, every chain is traced back from its scan_out port through
# buffers, scan flops and slice pins to the scan_in port of the same index.
# Each scan flop lies on one chain, a chain keeps one clock, and no chain
# ends on a synchronizer's first stage.

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

if {$stage ni {2_floorplan 3_1_place_gp_skip_io 3_2_place_iop}} {
    set on_chain [dict create]
    set broken {}
    set mixed {}
    set chain_lines {}
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        incr chains
        set net [$bterm getNet]
        set flops {}
        set slices {}
        set clocks {}
        set start ""
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            lassign [net_driver $net] kind driver
            if {$kind eq "port"} {
                set start $driver
                break
            }
            if {$kind ne "pin"} {
                break
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[string match {SDFH*} [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
                lappend flops $inst
                dict incr on_chain [$inst getName]
                lappend clocks [clock_port [$inst findITerm CLK]]
                set net [[$inst findITerm SI] getNet]
            } elseif {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> slice_chain]} {
                lappend slices "[$inst getName]:$slice_chain"
                set net [[$inst findITerm "scan_in\[$slice_chain\]"] getNet]
            } elseif {[regexp {^(BUF|HB|DLY)} [$master getName]]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        if {$start ne "scan_in\[$index\]" || ([llength $flops] == 0 && [llength $slices] != 1)} {
            lappend broken "scan_out\[$index\] reaches '$start' after [llength $flops] flops"
        }
        if {[llength [lsort -unique $clocks]] > 1} {
            lappend mixed "chain $index on [lsort -unique $clocks]"
        }
        set last [lindex $flops 0]
        if {$last ne "" && [string match {*.u_sync_*.stage1_reg*} [$last getName]]} {
            lappend broken "chain $index ends on synchronizer stage [$last getName]"
        }
        lappend chain_lines "$index:[llength $flops][expr {[llength $slices] ? " via $slices" : ""}]"
    }
    set off_chain 0
    set twice 0
    foreach inst $scan_flops {
        set name [$inst getName]
        if {![dict exists $on_chain $name]} {
            if {![string match {*.u_sync_*.stage1_reg*} $name]} {
                incr off_chain
            }
        } elseif {[dict get $on_chain $name] > 1} {
            incr twice
        }
    }
    result [expr {$chains > 0 && ![llength $broken] && !$off_chain && !$twice}] chains \
        "$chains chains ([join $chain_lines {, }]), $off_chain scan flops off every chain, $twice on two, broken: [lrange $broken 0 3]"
    result [expr {![llength $mixed]}] chain_clocks "[llength $mixed] chains change clock without a lockup latch [lrange $mixed 0 3]"
} else {
    puts "NOTE chains: not stitched before global placement"
}

# MACROS

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc macro_line {inst} {
    set box [$inst getBBox]
    return [format "%s %s %s at (%.3f, %.3f)-(%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result [expr {$inside && $status in {FIRM LOCKED COVER}}] macro_legal "[macro_line $inst], $status"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            result 0 macro_overlap "[macro_line [lindex $macros $i]] overlaps [macro_line [lindex $macros $j]]"
        }
    }
}

# Edge of the macro that its signal pins sit on.
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { incr west }
        if {[$pin xMax] == [$box xMax]} { incr east }
    }
    return [expr {$west && !$east ? "west" : $east && !$west ? "east" : "mixed"}]
}

if {$design eq "tag_slice"} {
    # 256x128 on the east edge, pins west; 256x64 in the north-west corner,
    # mirrored, pins east; both flush with the core edge.
    foreach inst $macros {
        set box [$inst getBBox]
        set side [pin_side $inst]
        switch [[$inst getMaster] getName] {
            fakeram_256x128 {
                set ok [expr {[$inst getOrient] eq "R0" && $side eq "west" && [$box xMax] == [$core xMax]}]
                result $ok sram_256x128 "[macro_line $inst], pins $side, wanted R0 with pins west, flush with the east core edge"
            }
            fakeram_256x64 {
                set ok [expr {[$inst getOrient] eq "MY" && $side eq "east" && [$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]}]
                result $ok sram_256x64 "[macro_line $inst], pins $side, wanted MY with pins east, flush with the north-west core corner"
            }
        }
    }
    result [expr {[llength $macros] == 2}] sram_count "[llength $macros] SRAMs"
} else {
    # Slice s in column s mod 4 from the west and row s div 4 from the south,
    # all R0, with channels of at most 12 um.
    set columns {}
    set rows {}
    set column_slices {}
    set row_slices {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "tag_slice" || ![regexp {(\d+)\D*$} [$inst getName] -> slice]} {
            result 0 slice_name "[macro_line $inst] is not a numbered tag_slice"
            continue
        }
        set box [$inst getBBox]
        dict set columns [expr {$slice % 4}] [list [$box xMin] [$box xMax]]
        dict set rows [expr {$slice / 4}] [list [$box yMin] [$box yMax]]
        dict lappend column_slices [expr {$slice % 4}] [$box xMin]
        dict lappend row_slices [expr {$slice / 4}] [$box yMin]
        result [expr {[$inst getOrient] eq "R0"}] slice_orientation [macro_line $inst]
    }
    result [expr {[llength $macros] == 8}] slice_count "[llength $macros] slices"
    foreach {name groups} [list column $column_slices row $row_slices] {
        dict for {index starts} $groups {
            result [expr {[llength [lsort -unique $starts]] == 1}] slice_${name}_aligned "$name $index starts at [lmap value $starts {um $value}] um"
        }
    }
    foreach {name spans} [list column $columns row $rows] {
        for {set index 1} {$index < [dict size $spans]} {incr index} {
            set channel [um [expr {[lindex [dict get $spans $index] 0] - [lindex [dict get $spans [expr {$index - 1}]] 1]}]]
            result [expr {$channel > 0 && $channel <= 12.0}] ${name}_channel [format "%.3f um between %ss %d and %d" $channel $name [expr {$index - 1}] $index]
        }
    }
}

# KEEP-OUTS
# No standard cell inside a macro's halo, and no row shorter than the
# level's minimum row (TAP_ROW_MIN_WIDTH, else 14 um) beside a macro unless
# a blockage covers it.

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
            [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
            incr intruders
        }
    }
}
if {$legalized} {
    result [expr {$intruders == 0}] keepout "$intruders cells inside a macro halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
} else {
    puts "NOTE keepout: cells not yet legalized at $stage, only the rows are checked"
}

proc covered {box} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set cover [$blockage getBBox]
        if {[$cover xMin] <= [$box xMin] && [$cover xMax] >= [$box xMax] && [$cover yMin] <= [$box yMin] && [$cover yMax] >= [$box yMax]} {
            return 1
        }
    }
    return 0
}
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] >= $short_row_limit || [covered $box]} {
        continue
    }
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
            incr short_rows
            break
        }
    }
}
result [expr {$short_rows == 0}] short_rows "$short_rows unblocked rows under $short_row_limit um beside a macro"

# PINS

proc bus_width {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string first "$bus\[" [$bterm getName]] == 0} {
            lappend bits [$bterm getName]
        }
    }
    return $bits
}

set wrong {}
set counts [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_edge $bterm] edge layer
    if {$design eq "tag_slice"} {
        set want [expr {[string match {tag_*} $name] ? {south M5} : {north M5}}]
    } elseif {[string match {tag_*} $name]} {
        # Packed vectors carry the slice index as their outer dimension.
        regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> bus bit
        set width [llength [bus_width $bus]]
        set slice [expr {$bit eq "" ? 0 : $bit / ($width / 8)}]
        set want [list south [expr {$slice < 4 ? "M5" : "M7"}]]
    } elseif {[regexp {^(ha[0-9]|bm)_} $name]} {
        set want [list north *]
    } else {
        set want [list west *]
    }
    dict incr counts "[lindex $want 0] $layer"
    if {$edge ne [lindex $want 0] || ![string match [lindex $want 1] $layer]} {
        lappend wrong "$name on $edge $layer"
    }
}
result [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their edge or layer [lrange $wrong 0 5], placed: $counts"

# PORT BUFFERS AND FABRIC REGION
# At the top, every tag port drives or is driven by exactly one buffer, which
# lies in the band below row 0 within 1 um of the pin across, and whose other
# side reaches exactly one slice pin, through a row 1 repeater or, on an
# input, a kept hold buffer where the ECO put one. Every hclk register and
# clock gate lies in the fabric region.

if {$design eq "sabugal_tag"} {
    set slice_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
    set bad_buffers {}
    set tag_ports 0
    set farthest 0.0
    set repeated 0
    set held 0
    set farthest_repeater 0.0
    set row0_top [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMax}]]
    set row1_bottom [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMin}]]
    foreach bterm [$block getBTerms] {
        if {![string match {tag_*} [$bterm getName]]} {
            continue
        }
        incr tag_ports
        set net [$bterm getNet]
        set iterms [$net getITerms]
        set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
        if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
            lappend bad_buffers "[$bterm getName]: [llength $iterms] pins on its net, no single buffer"
            continue
        }
        set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
        set inner [[$buffer findITerm $other] getNet]

        # A row 1 output passes one repeater in the row channel, under its
        # slice pin.
        set repeater ""
        foreach iterm [$inner getITerms] {
            if {[string match {tag_repeater_*} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "Y"} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater ne ""} {
            if {[llength [$inner getITerms]] != 2} {
                lappend bad_buffers "[$bterm getName]: repeater net with [llength [$inner getITerms]] pins"
                continue
            }
            set inner [[$repeater findITerm A] getNet]
        }
        # An input whose slice pin missed hold passes one kept hold buffer
        # (flow/lib/eco_repair.tcl) within 5 um of that pin.
        set hold_buffer ""
        if {[$bterm getIoType] eq "INPUT" && [llength [$inner getITerms]] == 2} {
            foreach iterm [$inner getITerms] {
                if {[string match {kept_hold_buffer_*} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    set hold_buffer [$iterm getInst]
                }
            }
        }
        if {$hold_buffer ne ""} {
            set inner [[$hold_buffer findITerm Y] getNet]
        }
        set slice_pins {}
        foreach iterm [$inner getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend slice_pins $iterm
            }
        }
        if {$hold_buffer ne ""} {
            incr held
            if {[llength $slice_pins] != 1} {
                lappend bad_buffers "[$bterm getName]: hold buffer [$hold_buffer getName] drives [llength $slice_pins] slice pins"
                continue
            }
            lassign [[lindex $slice_pins 0] getAvgXY] found slice_x slice_y
            set box [$hold_buffer getBBox]
            set hold_reach [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $slice_x) + abs(([$box yMin] + [$box yMax]) / 2 - $slice_y)}]]
            if {$hold_reach > 5.0} {
                lappend bad_buffers [format "%s: hold buffer %s %.2f um from its slice pin" [$bterm getName] [$hold_buffer getName] $hold_reach]
            }
        }
        if {$repeater ne "" && [llength $slice_pins] == 1} {
            incr repeated
            lassign [[lindex $slice_pins 0] getAvgXY] found slice_x slice_y
            lassign [$repeater getLocation] x y
            set repeater_across [um [expr {abs($x + [[$repeater getMaster] getWidth] / 2 - $slice_x)}]]
            set farthest_repeater [expr {max($farthest_repeater, $repeater_across)}]
            set box [$repeater getBBox]
            if {$repeater_across > 1.0 || [$box yMin] < $row0_top || [$box yMax] > $row1_bottom || $slice_y < $row1_bottom} {
                lappend bad_buffers [format "%s: repeater %s %.2f um across, outside the row channel or not under a row 1 pin" [$bterm getName] [$repeater getName] $repeater_across]
            }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [llength $slice_pins] == 1} {
            lassign [[lindex $slice_pins 0] getAvgXY] found slice_x slice_y
            if {$slice_y >= $row1_bottom} {
                lappend bad_buffers "[$bterm getName]: row 1 output without a repeater"
            }
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lassign [$buffer getLocation] x y
        set across [um [expr {abs($x + [[$buffer getMaster] getWidth] / 2 - $pin_x)}]]
        set farthest [expr {max($farthest, $across)}]
        if {[llength [$inner getITerms]] != 2 || [llength $slice_pins] != 1 || $across > 1.0 ||
            [[$buffer getBBox] yMax] > $slice_bottom} {
            lappend bad_buffers [format "%s: buffer %s %.2f um across, %d slice pins" [$bterm getName] [$buffer getName] $across [llength $slice_pins]]
        }
    }
    result [expr {$tag_ports > 0 && ![llength $bad_buffers]}] port_buffers \
        [format "%d tag ports, %d without a proper buffer %s, farthest buffer %.2f um across from its pin, %d row 1 outputs repeated, farthest repeater %.2f um across from its slice pin, %d inputs through a hold buffer" \
            $tag_ports [llength $bad_buffers] [lrange $bad_buffers 0 3] $farthest $repeated $farthest_repeater $held]

    set region [$block findRegion fabric]
    if {$region eq "NULL"} {
        result 0 fabric_region "no region named fabric"
    } else {
        set area [lindex [$region getBoundaries] 0]
        set nets [list [$block findNet hclk]]
        set outside {}
        set inside 0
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
                    # The tree builder's dummy loads drive nothing.
                    if {[$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                    if {[string match {BUF*} $master]} {
                        continue
                    }
                }
                set box [$inst getBBox]
                if {$legalized && ([$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax])} {
                    lappend outside [$inst getName]
                } else {
                    incr inside
                }
            }
        }
        result [expr {$inside > 0 && ![llength $outside]}] fabric_region \
            [format "%d hclk registers and gates in the region (%.1f, %.1f)-(%.1f, %.1f) um, %d outside %s" $inside \
                [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]] [llength $outside] [lrange $outside 0 3]]
    }
}

# ROUTING LAYERS

set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layer "flow routes to $::env(MAX_ROUTING_LAYER), level limit $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] pin_layers "$high_pins signal pin shapes above $top_layer"
if {$design eq "tag_slice"} {
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    result [expr {[dict keys $supply_layers] eq "M6"}] supply_pins "supply pins on [dict keys $supply_layers]"
}

# PLACEMENT

if {$legalized && [file extension $input] ne ".def"} {
    set violations [check_placement]
    if {$violations eq ""} {
        set violations 0
    }
    result [expr {$violations == 0}] placement "$violations placement violations"
}

if {$failures} {
    puts "check_floorplan: $design FAIL ($failures)"
    exit 1
}
puts "check_floorplan: $design PASS"
