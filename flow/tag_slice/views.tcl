source $::env(SCRIPTS_DIR)/load.tcl

# CORNERS names a single corner. With several loaded, every view would carry
# the slow corner's clock-to-output.
set view_corner $::env(CORNERS)
set stage $::env(ABSTRACT_SOURCE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# With writing_views set, the constraints leave out the input drivers and
# wire loads, which the top times from its own cells and wires.
set ::writing_views 1
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}

# The model holds the slice's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $view_corner -library_name tag_slice_$view_corner $::env(VIEWS_DIR)/tag_slice_$view_corner.lib
if {$view_corner eq "slow"} {
    set lef_file $::env(VIEWS_DIR)/tag_slice.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # TOP LAYER OBSTRUCTION
    # The global router blocks the layer above a block's highest obstruction,
    # which would leave the top no M7 over the slices. The M6 obstruction is
    # dropped from the abstract, and the top's floorplan blocks M6 over each
    # slice itself.
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set trimmed [regsub {\n\s*LAYER M6 ;\n(\s*RECT[^\n]*\n)+(?=\s*END\s*\n\s*END tag_slice)} $text "\n"]
    if {$trimmed eq $text} {
        error "no M6 obstruction found at the end of the abstract"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel $trimmed
    close $channel
}
