source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Setup misses left on the routed database are mended by threshold-voltage
# swaps only. A swap keeps the cell's footprint and pins, so no cell moves
# and no wire changes, and only the GDS is written again.
# Parasitics before the SDC and again after it, as in eco_repair.tcl, so
# that the port budgets count from the registers' mean clock arrival with
# the extracted wires, as sign-off counts them.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# MASTERS BEFORE
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# Port buffers are dont_touch so that repair keeps them at their pins. A
# swap leaves the cell where it is, so their mark is lifted for the swap
# alone (ODB-0368 stopped the final top on port_buffer_tag_rd_ready_7_).
proc swap_flavour {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

# SWAPS
# Each round takes the paths still short of the margin and moves every LVT
# or RVT logic cell on them to its SLVT twin. The resizer's own swap move
# is not used, since on a routed database it calls the global router, which
# holds no routes here.
set margin $::env(ECO_SETUP_MARGIN)
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    set round_swaps 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential]
                || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
                continue
            }
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                swap_flavour $inst $twin
                incr round_swaps
            }
        }
    }
    utl::info FLW 951 "Round $round: [llength $paths] paths under the margin, $round_swaps cells swapped."
    if {$round_swaps == 0} {
        break
    }
}

# LAUNCH REGISTERS
# Where the level allows it (ECO_VT_REGISTERS), a path that is still short
# once its logic is SLVT gets an SLVT launch register, which shortens
# clock-to-output and leaves the clock tree as it is.
if {[info exists ::env(ECO_VT_REGISTERS)] && $::env(ECO_VT_REGISTERS)} {
    set register_swaps 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set start [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$start eq ""} {
            continue
        }
        # Names with brackets are escaped in the database.
        set inst [sta::sta_to_db_inst $start]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            swap_flavour $inst $twin
            incr register_swaps
        }
    }
    utl::info FLW 964 "Launch registers swapped: $register_swaps."
}

# Every change must be a swap between flavours of one cell, with the same
# size and the same location.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "ECO added $name, which needs routing"
    }
    set before [dict get $masters $name]
    set after [$inst getMaster]
    if {$before eq $after} {
        continue
    }
    if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
        error "ECO resized $name from [$before getName] to [$after getName]"
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "ECO removed cells"
}
utl::info FLW 950 "ECO swapped the threshold voltage of $swapped cells."

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/6_1_fill.odb
