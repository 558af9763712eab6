set corner $::env(CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "CORNER must be slow, typical or fast, not '$corner'"
}
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBERTY
# The kit's files for the corner, as the platform lists them for the three
# threshold voltages in use. A plain *_FF_* glob would also pick up a second
# copy of the RVT SIMPLE library (asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407).
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $kit/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
lappend libraries $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib {*}$::env(MACRO_LIBS)
foreach file $libraries {
    if {![file isfile $file]} {
        error "missing Liberty file $file"
    }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}

# DESIGN
# The database carries the kit's technology and cell LEFs and the slice's
# abstract, as the flow read them.
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]

# A cell without a timing model would drop out of every arc through it.
set unmodelled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists checked($name)]} continue
    set checked($name) 1
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {$signals && [sta::find_liberty_cell $name] in {"" NULL}} {
        lappend unmodelled $name
    }
}
if {[llength $unmodelled]} {
    error "no Liberty cell at $corner for [join [lsort $unmodelled] {, }]"
}

read_spef -corner $corner $::env(SPEF)

# A SPEF of another layout leaves some nets partly annotated. Unannotated
# drivers are normal here (dummy clock loads and unused inputs).
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation summary for $::env(SPEF)"
}
if {$partial} {
    error "$::env(SPEF) leaves $partial drivers partly annotated, so it belongs to another layout than $::env(ODB)"
}

# CONSTRAINTS
# Without input drivers, since the parent times the ports from its own
# cells. Port delays and loads are set aside by write_timing_model itself.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# VIEWS

file mkdir [file dirname $::env(OUT)]
write_timing_model -scene $corner -library_name ${design}_$corner $::env(OUT)
if {![file size $::env(OUT)]} {
    error "write_timing_model left $::env(OUT) empty"
}

if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
    file mkdir [file dirname $::env(ABSTRACT)]
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
