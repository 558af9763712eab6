set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMS
# The scrub state (256x128) stands on the east edge with its pins facing
# west, the way-disable map (256x64) in the north-west corner mirrored so that
# its pins face east, towards the in-flight table. Both touch the core's edge,
# so no short rows form beside them. The core's top edge lies on the M4 track
# grid, so the SRAMs' M4 pins land on tracks.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        fakeram_256x128 {
            $inst setOrient R0
            $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
        }
        fakeram_256x64 {
            $inst setOrient MY
            $inst setLocation [$core xMin] [expr {[$core yMax] - [$master getHeight]}]
        }
        default {
            continue
        }
    }
    $inst setPlacementStatus LOCKED
    puts "[$inst getName] ([$master getName]) at [$inst getLocation] [$inst getOrient]"
}

# PINS

source $::env(BLOCK_DIR)/pins.tcl
