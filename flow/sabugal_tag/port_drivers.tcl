# PORT BUFFERS OF THE OTHER PORTS
# In top-route-5 repair removed the scan outputs' port buffers and drove the
# ports from buffers up to 180 um inside the die (0.48 ns of slew at
# scan_out[29]). Before the first repair each port buffer now moves to its
# pin, and timing repair removes no buffer (SKIP_BUFFER_REMOVAL), so the long
# net lies inside the die, where repair can buffer it. Marked dont_touch
# instead, they stopped repair_design at a net ending on one (RSZ-3006).
set block [ord::get_db_block]
set core [$block getCoreArea]
set kept 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match {tag_*} $name] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk hclk}} {
        continue
    }
    set iterms [$net getITerms]
    set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
        lappend unbuffered $name
        continue
    }
    set master [$buffer getMaster]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr kept
}
utl::info FLW 948 "$kept port buffers moved to their pins; [llength $unbuffered] signal ports without a buffer of their own: [lrange $unbuffered 0 9]"
