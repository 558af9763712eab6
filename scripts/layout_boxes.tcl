read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind block
        if {[string match fakeram* [$master getName]]} {
            set kind macro
        }
    } elseif {[$master isCore]} {
        set kind cell
        if {[string match port_buffer_* [$inst getName]] || [string match tag_repeater_* [$inst getName]]} {
            set kind port_buffer
        } elseif {[string match clktrunk_* [$inst getName]]} {
            set kind trunk
        }
    } else {
        continue
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# CLOCK TRUNK WIRES
foreach net [$block getNets] {
    if {![string match clktrunk_* [$net getName]] && [$net getName] ne "clk"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $previous x0 y0
                lassign $point x1 y1
                puts $out "trunk [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]"
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL" && [[$bterm getNet] getSigType] ne "CLOCK" && [[$bterm getNet] getSigType] ne "RESET"} {
        continue
    }
    set box [$bterm getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
