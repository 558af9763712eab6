source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# CONSTRAINTS
# The committed file is read, not the flow's canonical copy, which has
# already lost every name that matched nothing.

utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
result [expr {![llength $sdc_warnings]}] sdc "[llength $sdc_warnings] warnings reading $::env(FLOW_SDC) [lrange $sdc_warnings 0 4]"
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_text [string trim [utl::teeStringEnd]]
result [expr {$setup_text eq ""}] check_setup [expr {$setup_text eq "" ? "clean" : [string range $setup_text 0 400]}]

# MACROS
# Global placement leaves the standard cells unlegalized, so only the macros
# are held to placement rules here: fixed, inside the core, on the
# manufacturing grid and clear of each other.

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps 0
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    lappend boxes $box
    result [expr {$inside && $on_grid && $fixed && !$overlaps}] macro \
        "[$inst getName] [$inst getOrient] [$inst getPlacementStatus], inside core $inside, on grid $on_grid, overlaps $overlaps"
}

# SUPPLIES

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $loose]}] supply_pins "[llength $loose] supply pins unconnected [lrange $loose 0 4]"
# The grid itself is checked without the standard cells, which are not yet
# on their rows.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set ok [expr {![catch {check_power_grid -net [$net getName] -floorplanning} message]}]
        result $ok power_grid "[$net getName] [expr {$ok ? {connected} : $message}]"
    }
}

if {$failures} {
    puts "check_flow: $::env(DESIGN_NAME) FAIL ($failures)"
    exit 1
}
puts "check_flow: $::env(DESIGN_NAME) PASS"
