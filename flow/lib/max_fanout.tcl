# A fanout limit for repair, where the level's settings give one. The stage
# constraints that the flow writes carry it to the later repairs.
if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) ne ""} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    utl::info FLW 952 "Repair holds fanout to $::env(MAX_FANOUT)."
}
