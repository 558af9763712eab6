source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

proc say {channel text} {
    puts $text
    puts $channel $text
}

proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob $name {
        TAPCELL* - FILLER* - DECAP* { return physical }
        SDFH* { return scan_flop }
        DFF* - DHL* - DLL* { return other_sequential }
        ICG* { return clock_gate }
        BUF* - HB* { return buffer }
        INV* - CKINV* { return inverter }
        TIE* { return tie }
        default { return logic }
    }
}

# CELLS

set count [dict create]
set area [dict create]
set flavor [dict create L 0 R 0 SL 0]
set logic_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr count $kind
    if {![dict exists $area $kind]} {
        dict set area $kind 0.0
    }
    dict set area $kind [expr {[dict get $area $kind] + $inst_area}]
    if {$kind eq "macro"} {
        set macro_area [expr {$macro_area + $inst_area}]
        continue
    }
    if {$kind eq "physical"} {
        continue
    }
    incr logic_cells
    set cell_area [expr {$cell_area + $inst_area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr flavor $vt
}

say $report "Cells of $::env(DESIGN_NAME) at $stage"
foreach kind {scan_flop other_sequential clock_gate logic buffer inverter tie physical macro} {
    if {[dict exists $count $kind]} {
        say $report [format "  %-17s %7d %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
    }
}
say $report [format "  %-17s %7d %10.1f um2 (no tap, fill, decap or macro)" total $logic_cells $cell_area]
foreach vt {L R SL} {
    set share [expr {100.0 * [dict get $flavor $vt] / max($logic_cells, 1)}]
    say $report [format "  %-17s %7d %9.1f%%" "${vt}VT" [dict get $flavor $vt] $share]
}
set slvt_share [expr {100.0 * [dict get $flavor SL] / max($logic_cells, 1)}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area > 0} {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    say $report [format "Utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros)" \
        $utilization $cell_area $core_area $macro_area]
}

# TIMING
# Setup at SS, hold at both corners, with the flow's constraints and
# placement parasitics. Skipped before placement.

if {[string index $stage 0] >= 3} {
    estimate_parasitics -placement
    set setup_wns [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_wns [worst_slack -min]
    say $report [format "Setup at SS: WNS %.1f ps, TNS %.1f ps. Hold: WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

    say $report "Worst setup paths at SS (slack ps, cells between the registers, start, end):"
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $paths {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set pins [lreverse [$path pins]]
        set pins [lrange $pins [lsearch -exact $pins $start] end]
        set cells {}
        foreach pin $pins {
            if {![$pin is_top_level_port]} {
                lappend cells [get_full_name [$pin instance]]
            }
        }
        set depth [expr {[llength [lsort -unique $cells]] - ![$start is_top_level_port] - ![[$path_end pin] is_top_level_port]}]
        say $report [format "  %7.1f %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth \
            [get_full_name $start] [get_full_name [$path_end pin]]]
    }

    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_setup.rpt
}
close $report

# SLVT on more than 35% of the cells of a level stops the flow here.
if {$slvt_share > 35.0} {
    utl::error FLW 920 [format "SLVT on %.1f%% of the cells, above 35%%." $slvt_share]
}
