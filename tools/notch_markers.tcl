# ROUTER MARKERS AT THE NOTCH
# Counts the router's markers on a routed database as it stands, and again
# with the database's reserved obstruction outside the L removed; the wiring
# is not touched. Reads MARKER_DB, writes MARKER_DIR/with_notch.rpt and
# MARKER_DIR/without_notch.rpt.
read_db $::env(MARKER_DB)
set block [ord::get_db_block]
detailed_route -check_only -output_drc $::env(MARKER_DIR)/with_notch.rpt

set removed 0
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "notch markers: $removed reserved obstructions removed"
detailed_route -check_only -output_drc $::env(MARKER_DIR)/without_notch.rpt
