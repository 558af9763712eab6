# PRE_GLOBAL_ROUTE_TCL of the top.
#
# The full global route runs with the trunk's nets on a rule of one track
# on M6 and M7 in place of the trunk's own rule, which is put back on the
# same nets as soon as that route ends, before the flow's parasitic
# estimates and repairs, so that these and the detailed router see it.
#
# Cause: this OpenROAD's global router counted one trunk net's rule
# (0.16 um wide at 0.128 um spacing, about 3.5 tracks) as 400 tracks in a
# gcell of 21 (clktrunk_row_half1_clk, clean-signoff-10's base top), then
# dropped the rule one net at a time (GRT-0273) and started its overflow
# iterations over after each: 4,798 s on that top, with the rule dropped on
# six of the 19 nets. With this hook the route took 96 s, with no overflow
# either way. With no rule at all it took 90 to 110 s, but the trunk ran
# partly on M2 to M5, since the clock layer range did not hold these nets,
# and the repairs after it left -9.7 ps of hold at a kept tag input
# (runs/clean-signoff-10.rst).
#
# The hook is sourced inside a procedure, so the wrapper and the procedure
# it calls are global.

proc ::trunk_rule_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && $rule ne ""} {
            lappend nets [list $net $rule]
        }
    }
    return $nets
}

if {[info commands ::global_route_with_rules] eq ""} {
    rename ::global_route ::global_route_with_rules
}

proc ::global_route {args} {
    # Incremental sessions route only the nets that changed, which keep
    # their rules.
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
        return [::global_route_with_rules {*}$args]
    }
    set held [::trunk_rule_nets]
    # The trunk's rule allows M6 and M7 only, which kept the trunk there.
    # For this route the nets carry a rule of the same layers at the
    # minimum width and spacing (one track), since the clock range does
    # not hold these nets: with no rule they ran partly on M2 to M5.
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk_layers] eq "NULL"} {
        create_ndr -name clock_trunk_layers -width {M6:M7 0.032} -spacing {M6:M7 0.032}
    }
    foreach pair $held {
        assign_ndr -ndr clock_trunk_layers -net [[lindex $pair 0] getName]
    }
    utl::info FLW 982 "Global route with [llength $held] nets on a one-track rule of M6 and M7."
    set status [catch {::global_route_with_rules {*}$args} result options]
    foreach pair $held {
        lassign $pair net rule
        $net setNonDefaultRule $rule
    }
    utl::info FLW 983 "Non-default rule put back on [llength $held] nets."
    return -options $options $result
}
