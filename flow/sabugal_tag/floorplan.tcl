set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# Slice s stands in column s mod 4 from the west and in row s div 4 from the
# south, all R0, so every slice's tag pins face the south edge. Columns start
# after the 20 um west band and rows after the 12 um south band, which
# holds the tag ports' buffers. The column
# pitch is the slice width plus a channel of at most 12 um, rounded down to
# the M5 pitch so that row 0's tag pins share tracks with the top's; the row
# pitch is rounded down to the row height.
set slice_master [[ord::get_db] findMaster tag_slice]
set m5_pitch [expr {round(0.048 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set channel [expr {round(12 * $dbu)}]
set column_pitch [expr {($channel + [$slice_master getWidth]) / $m5_pitch * $m5_pitch}]
set row_pitch [expr {($channel + [$slice_master getHeight]) / $row_height * $row_height}]
set west [expr {round(20 * $dbu) / $m5_pitch * $m5_pitch}]
set south [expr {round(12.15 * $dbu)}]

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
        continue
    }
    regexp {(\d+)\D*$} [$inst getName] -> slice
    $inst setOrient R0
    $inst setLocation [expr {$west + ($slice % 4) * $column_pitch}] [expr {$south + ($slice / 4) * $row_pitch}]
    $inst setPlacementStatus LOCKED
    puts "[$inst getName] at [$inst getLocation]"

    # The slice abstract leaves its top layer, M6, out of its obstructions
    # (views.tcl), because the global router also blocks the layer above a
    # block's highest obstruction, and row 1's tag buses must cross row 0 on
    # M7. M6 is blocked here instead, over the whole slice.
    set slice_box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [$slice_box xMin] [$slice_box yMin] [$slice_box xMax] [$slice_box yMax]
}

source $::env(BLOCK_DIR)/slice_edges.tcl
block_slice_edges

# TAG NETS
# The flow's port buffering leaves the tag nets alone, since each tag port
# gets its own buffer in the south band (port_buffers.tcl).
foreach bterm [$block getBTerms] {
    if {[string match {tag_*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# FABRIC DOMAIN
# Every hclk register and clock gate is kept in the west band beside row 1,
# where the AHB-Lite, interrupt and fabric clock pins are, so that the hclk
# tree is small and none of its leaves reach into the row channel. The
# region is drawn here and filled after global placement
# (global_place.tcl), since the global placer did not converge with a
# region of 194 cells in it.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set column0_left [expr {$west - $halo}]
set row1_bottom [expr {$south + $row_pitch}]
set core [$block getCoreArea]
set fabric [odb::dbRegion_create $block fabric]
odb::dbBox_create $fabric [$core xMin] [expr {$row1_bottom - $channel}] $column0_left [$core yMax]
$fabric setRegionType INCLUSIVE

# PINS

source $::env(BLOCK_DIR)/pins.tcl
