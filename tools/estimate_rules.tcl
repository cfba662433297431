# ESTIMATES FROM EXTRACTION RULES
# With the extraction rules read, the router's placement and global-route
# estimates foretell its extraction instead of pricing wires at flat values.
# -flow keeps the rules when the flow sources the platform's values again, but
# a later set_wire_rc from the project's own scripts drops them.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform_dir/rcx_patterns.rules"}]
source $platform_dir/setRC.tcl
set_extraction_rules_file -flow $rules
