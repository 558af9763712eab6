source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# SOUTH EDGE
# Each tag port sits below the slice pin that it connects to: for row 0 on
# M5, on the slice pin's own track, and for row 1 on the nearest M7 track,
# whose wire runs south over row 0.
set m7_tracks [track_grid M7]
set m7_used {}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {![string match {tag_*} [$bterm getName]]} {
        continue
    }
    set slice_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tag_slice"} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq ""} {
        error "[$bterm getName] reaches no slice pin"
    }
    set box [$slice_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set slice_box [[$slice_pin getInst] getBBox]
    if {([$slice_box yMin] + [$slice_box yMax]) / 2 < $die_middle} {
        place_edge_pin [$bterm getName] south M5 $x
    } else {
        place_edge_pin [$bterm getName] south M7 [take_track $m7_tracks $x m7_used]
    }
}

# NORTH EDGE
# Home agent 0 spans the middles of columns 0 and 1, home agent 1 those of
# columns 2 and 3, and the backing memory the 80 um around the channel
# between columns 1 and 2.
proc port_group {block names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[bus_bits $block $name]
    }
    return $pins
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tag_slice" && [regexp {(\d+)\D*$} [$inst getName] -> slice]} {
        set outline($slice) [$inst getBBox]
    }
}
for {set column 0} {$column < 4} {incr column} {
    set middle($column) [um [expr {([$outline($column) xMin] + [$outline($column) xMax]) / 2}]]
}
set memory_middle [um [expr {([$outline(1) xMax] + [$outline(2) xMin]) / 2}]]

foreach {port first last} [list ha0 $middle(0) $middle(1) ha1 $middle(2) $middle(3)] {
    set names [lmap field {req_valid req_ready req_write req_addr req_id rsp_valid rsp_ready rsp_id rsp_hit rsp_way rsp_status} {
        string cat $port _ $field
    }]
    place_pin_row [port_group $block $names] north M5 $first $last
}
place_pin_row [port_group $block {bm_req_valid bm_req_ready bm_req_op bm_req_addr bm_req_way}] north M5 \
    [expr {$memory_middle - 40}] [expr {$memory_middle + 40}]

# WEST EDGE
# From the south: scan chains in and out in pairs beside row 0, then scan
# enable, core reset and clock level with the channel between the rows,
# where the clock trunk runs east, then the fabric clock, reset, interrupt
# and AHB-Lite beside row 1, up to the north band.
set row0_top [um [$outline(0) yMax]]
set row1_bottom [um [$outline(4) yMin]]
set channel_middle [expr {($row0_top + $row1_bottom) / 2}]
set scan {}
foreach chain_in [bus_bits $block scan_in] chain_out [bus_bits $block scan_out] {
    lappend scan $chain_in $chain_out
}
place_pin_row $scan west M4 [expr {[um [$outline(0) yMin]] + 4}] [expr {$row0_top - 20}]
place_pin_row {scan_en rst_n clk} west M4 [expr {$channel_middle - 2}] [expr {$channel_middle + 2}]
place_pin_row {hclk hresetn ras_irq} west M4 [expr {$row1_bottom + 4}] [expr {$row1_bottom + 8}]
place_pin_row [port_group $block {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}] west M4 \
    [expr {$row1_bottom + 14}] [expr {[um [$die yMax]] - 6}]

set placed 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed of [llength [$block getBTerms]] top pins"
}
