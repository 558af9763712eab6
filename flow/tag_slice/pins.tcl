source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set sram([[$inst getMaster] getName]) [$inst getBBox]
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SOUTH EDGE
# Each way's 32 returned bits sit beside its 32 written bits, ways 0 to 3 to
# the west of the read and write control, ways 4 to 7 to the east, across
# the whole edge but its last micron at each end.
proc way_group {block way} {
    set returned [lrange [bus_bits $block tag_rsp_data] [expr {32 * $way}] [expr {32 * $way + 31}]]
    set written [lrange [bus_bits $block tag_wr_data] [expr {32 * $way}] [expr {32 * $way + 31}]]
    return [concat {*}[lmap rsp $returned wr $written {list $rsp $wr}]]
}

set south {}
foreach way {0 1 2 3} {
    lappend south {*}[way_group $block $way]
}
foreach name {tag_rsp_valid tag_rsp_id tag_rd_valid tag_rd_ready tag_rd_id tag_rd_set tag_wr_valid tag_wr_release tag_wr_set} {
    lappend south {*}[bus_bits $block $name]
}
foreach way {4 5 6 7} {
    lappend south {*}[way_group $block $way]
}
place_pin_row $south south M5 [expr {[um [$die xMin]] + 1}] [expr {[um [$die xMax]] - 1}]

# NORTH EDGE
# Between the 256x64 in the north-west corner and the 256x128 on the east
# edge, 2 um clear of each, with the clock in the middle.
set north {}
foreach name {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata req_valid req_ready req_write req_tag req_set req_port req_id clk rst_n scan_en scan_in scan_out rsp_valid rsp_ready rsp_port rsp_id rsp_hit rsp_way rsp_status fill_valid fill_ready fill_op fill_tag fill_set fill_way evt_valid evt_kind evt_set evt_way} {
    lappend north {*}[bus_bits $block $name]
}
place_pin_row $north north M5 [expr {[um [$sram(fakeram_256x64) xMax]] + 2}] [expr {[um [$sram(fakeram_256x128) xMin]] - 2}]

set placed [llength [concat $south $north]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "placed $placed of $ports slice pins"
}
