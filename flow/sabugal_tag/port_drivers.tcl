# PORT BUFFERS OF THE OTHER PORTS
# The flow gives each port a buffer before global placement (buffer_ports).
# In top-route-5 repair later removed those of the scan outputs and drove
# the ports from buffers up to 180 um inside the die, and global placement
# had left others up to 70 um from their pins: 0.48 ns of slew at
# scan_out[29]. Each such buffer now moves to its pin and is kept from
# repair, which then buffers the long net inside the die, between cells.
# The tag ports have buffers of their own in the south band
# (port_buffers.tcl), and the clock ports feed the trees.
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
    $buffer setDoNotTouch 1
    incr kept
}
utl::info FLW 948 "$kept port buffers moved to their pins and kept; [llength $unbuffered] signal ports without a buffer of their own: [lrange $unbuffered 0 9]"

source $::env(FLOW_LIB)/connect_supplies.tcl
