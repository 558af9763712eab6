# A PRE_GLOBAL_ROUTE_TCL for the top, which the flow does not use: it is
# given on make's command line for a trial, as in runs/clean-signoff-10.rst.
#
# The full global route runs with the trunk's non-default rule taken off
# its nets, and the rule is put back on the same nets as soon as that
# route ends, before the flow's parasitic estimates and repairs, so that
# these and the detailed router see the rule.
#
# Cause: this OpenROAD's global router counted one trunk net's rule as 400
# tracks in a gcell of 21 (clktrunk_row_half1_clk, clean-signoff-10's base
# top), then dropped the rule one net at a time (GRT-0273) and started its
# overflow iterations over after each. On that top the route took 4,798 s
# and dropped the rule on six of the 19 trunk nets; with this hook it took
# 110 s. Both ended with no overflow. The trunk then routes differently,
# and the repairs after it left -9.7 ps of hold at a kept tag input.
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
    foreach pair $held {
        [lindex $pair 0] setNonDefaultRule NULL
    }
    utl::info FLW 982 "Global route with the non-default rule taken off [llength $held] nets."
    set status [catch {::global_route_with_rules {*}$args} result options]
    foreach pair $held {
        lassign $pair net rule
        $net setNonDefaultRule $rule
    }
    utl::info FLW 983 "Non-default rule put back on [llength $held] nets."
    return -options $options $result
}
