sta::set_thread_count 4
suppress_msg 1212

# SETTINGS

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "-"}]
set failed 0

proc stop {message} {
    puts "FLAT $::corner error $message"
    puts "FLAT $::corner result FAIL"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { stop "missing file $path" }
    return $path
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# One summary line for each figure, with its limit and verdict.
proc figure {group name value limit {pin ""} {compare "max"}} {
    if {$limit eq "-"} {
        set verdict INFO
    } elseif {($compare eq "max" && $value <= $limit) || ($compare eq "min" && $value >= $limit)} {
        set verdict PASS
    } else {
        set verdict FAIL
        set ::failed 1
    }
    set shown [expr {[string match *_ps $name] ? [format %.1f $value] : $value}]
    lappend ::summary [string trimright "FLAT $::corner $group $name $shown limit $limit $verdict $pin"]
}

if {$corner ni {slow fast}} { stop "FLAT_CORNER must be slow or fast" }
if {![file exists constraints/sabugal_tag.sdc]} { stop "run from the repository root, where the SDC finds its sources" }

set revision [setting REVISION base]
set top_results build/sabugal_tag/results/asap7/sabugal_tag/$revision
set slice_results build/tag_slice/results/asap7/tag_slice/$revision
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set summary {}

# LIBRARIES
# The standard cells of every threshold voltage the flow uses, at the
# corner's process, and the SRAMs, which have a typical view only.

set lib_dir $flow_home/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach name [list \
        AO_${vt}VT_${process}_nldm_211120.lib.gz \
        INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        OA_${vt}VT_${process}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${process}_nldm_220123.lib \
        SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
        read_liberty [need $lib_dir/asap7sc7p5t_$name]
    }
}
read_liberty [need $lib_dir/fakeram_256x64.lib]
read_liberty [need $lib_dir/fakeram_256x128.lib]

# NETLISTS

read_verilog [need [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
read_verilog [need [setting FLAT_SLICE_NETLIST $slice_results/6_final.v]]
if {![link_design -no_black_boxes sabugal_tag]} { stop "sabugal_tag does not link" }

set slices {}
for {set index 0} {$index < 8} {incr index} {
    set slice [get_cells -quiet u_slice$index]
    if {$slice eq "" || ![get_property $slice is_hierarchical]} {
        stop "u_slice$index is not linked to the slice netlist"
    }
    lappend slices u_slice$index
}

# PARASITICS
# FLAT_NO_SPEF=1 is for development on placed databases only. Every figure
# is then without wires, and the result line says so.

set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
if {$no_spef} {
    lappend summary "FLAT $corner parasitics none (development run, not a sign-off figure)"
} else {
    set top_spef [need [setting FLAT_TOP_SPEF $top_results/6_final.spef]]
    set slice_spef [need [setting FLAT_SLICE_SPEF $slice_results/6_final.spef]]
    if {![read_spef $top_spef]} { stop "SPEF $top_spef not read" }
    foreach slice $slices {
        if {![read_spef -path $slice $slice_spef]} { stop "SPEF $slice_spef not read for $slice" }
    }

    # Only drivers with a load count. The clock tree's dummy loads and unused
    # inputs drive nothing and are left out of the SPEF. RCX also writes no
    # net without a wire, such as a driver abutting its only load, so a few
    # are let through.
    set unannotated_limit 5
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        stop "no driver counts in report_parasitic_annotation"
    }
    set drivers {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        if {[string first / $name] >= 0} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { stop "unannotated driver $name not found" }
            set net [get_nets -quiet -of_objects $pin]
        } else {
            if {[llength [get_ports -quiet $name]] != 1} { stop "unannotated port $name not found" }
            set net [get_nets -quiet $name]
        }
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend drivers $name }
    }
    puts "Unannotated drivers: $unannotated, partially annotated: $partial, with a load: [llength $drivers]"
    foreach name [lrange $drivers 0 49] { puts "  $name" }
    figure parasitics unannotated_loaded_drivers [llength $drivers] $unannotated_limit
}

# CONSTRAINTS
# The SDC sets every load and driver before its first timing query, which
# the cached reduction of the parasitics needs.

set ::clock_tree_built 1
read_sdc [need [setting FLAT_SDC constraints/sabugal_tag_func.sdc]]
set_propagated_clock [all_clocks]

# The slice's own SDC gives the SRAMs 10% derates, since they have typical
# views only. The top's SDC does not reach them, so they are repeated here.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# CHECKS BEFORE TIMING

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_report [sta::redirect_string_end]
puts $setup_report
set unconstrained 0
set unclocked 0
foreach line [split $setup_report \n] {
    if {$line eq "" || [string match " *" $line]} continue
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> unconstrained]} continue
    if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> unclocked]} continue
    stop "unparsed check_setup line: $line"
}
figure constraints unconstrained_endpoints $unconstrained 0
figure constraints unclocked_register_pins $unclocked 0

# SLACK

proc worst {side} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} { stop "no $side path to time" }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    lassign [worst max] slack pin
    figure timing setup_slack_ps $slack 0 $pin min
}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
lassign [worst min] slack pin
figure timing hold_slack_ps $slack 0 $pin min

# CLOCK ARRIVALS
# Arrivals are taken at every rising-edge flop and SRAM clock pin, late and
# early. Skew is compared within one side, so the common path's derate is not
# counted in it.

if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins]]} {
    stop "registers clocked on a falling edge, which these figures do not cover"
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Extremes of a list of {name value} pairs.
proc extremes {pairs} {
    set sorted [lsort -real -index 1 $pairs]
    list [lindex $sorted end] [lindex $sorted 0]
}

foreach clock {clk hclk} {
    set judged [expr {$corner eq "slow" && $clock eq "clk"}]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} { stop "no register clock pins for $clock" }
    set late {}
    set early {}
    foreach pin $pins {
        set name [get_full_name $pin]
        lappend late [list $name [arrival $pin max]]
        lappend early [list $name [arrival $pin min]]
    }
    set arrivals($clock,late) $late
    if {$clock eq "clk"} {
        foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
            set name [get_full_name $sram]/clk
            if {[lsearch -exact -index 0 $late $name] < 0} { stop "SRAM clock pin $name is not among the clk sinks" }
        }
    }
    puts [format "%s: %d register clock pins" $clock [llength $pins]]

    lassign [extremes $late] highest lowest
    figure $clock insertion_late_max_ps [lindex $highest 1] [expr {$judged ? 600 : "-"}] [lindex $highest 0]
    figure $clock insertion_late_min_ps [lindex $lowest 1] - [lindex $lowest 0]
    figure $clock skew_late_ps [expr {[lindex $highest 1] - [lindex $lowest 1]}] [expr {$judged ? 100 : "-"}]
    lassign [extremes $early] highest lowest
    figure $clock insertion_early_max_ps [lindex $highest 1] - [lindex $highest 0]
    figure $clock insertion_early_min_ps [lindex $lowest 1] - [lindex $lowest 0]
    figure $clock skew_early_ps [expr {[lindex $highest 1] - [lindex $lowest 1]}] [expr {$judged ? 100 : "-"}]
}

# TRUNK AND SLICE TREES
# The trunk ends at the inputs on the clk net just inside each slice.

set trunk {}
set trees {}
foreach slice $slices {
    set net [get_nets -quiet $slice/clk]
    if {$net eq ""} { stop "no clk net inside $slice" }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} { stop "no cell on the clk net inside $slice" }
    set late 0
    set early 1e9
    foreach pin $loads {
        set late [expr {max($late, [arrival $pin max])}]
        set early [expr {min($early, [arrival $pin min])}]
    }
    lappend trunk [list $slice/clk $late]
    set leaves {}
    foreach pair $arrivals(clk,late) {
        if {[string match $slice/* [lindex $pair 0]]} { lappend leaves [lindex $pair 1] }
    }
    set tree [expr {[tcl::mathfunc::max {*}$leaves] - $late}]
    lappend trees [list $slice $tree]
    puts [format "%s clk: trunk late %.1f early %.1f ps, own tree late %.1f ps over %d pins" $slice $late $early $tree [llength $leaves]]
}
lassign [extremes $trunk] highest lowest
figure clk trunk_late_max_ps [lindex $highest 1] - [lindex $highest 0]
figure clk trunk_late_min_ps [lindex $lowest 1] - [lindex $lowest 0]
lassign [extremes $trees] highest lowest
figure clk slice_tree_late_max_ps [lindex $highest 1] - [lindex $highest 0]

# SUMMARY

puts [join $summary \n]
if {$no_spef} {
    puts "FLAT $corner result [expr {$failed ? "FAIL" : "PASS"}] without parasitics, not a sign-off result"
    exit [expr {$failed ? 1 : 2}]
}
puts "FLAT $corner result [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
