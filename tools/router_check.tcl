# ROUTER MARKERS
# The router's own check of a routed database as it stands, with every wire
# left in place. Reads MARKER_DB and writes its markers to MARKER_REPORT.
read_db $::env(MARKER_DB)
detailed_route -check_only -output_drc $::env(MARKER_REPORT)
