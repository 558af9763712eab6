# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which reaches the
# SRAMs well before the registers and costs hold buffers on every SRAM
# input. Their clock pins are taken off the clock net here and joined to
# the register tree's nearest leaf net after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {fakeram*} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 920 "Clock pins of [llength $::sram_clock_pins] SRAMs taken off the clock net."
