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
    } else {
        continue
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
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
