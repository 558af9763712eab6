# Cuts chain 1 of a stitched database in the middle, for the floorplan
# check's chain trace: IN_ODB to OUT_ODB.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[1]}] getNet]
for {set step 0} {$step < 100} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        }
    }
    set net [[$flop findITerm QN] getNet]
}
set si [$flop findITerm SI]
set d_net [[$flop findITerm D] getNet]
$si disconnect
$si connect $d_net
puts "chain 1 cut at [$flop getName]"
write_db $::env(OUT_ODB)
