# REPAIR ON EXTRACTED PARASITICS
# Late nets are routed again on faster layers and their paths repaired on
# extracted values, hold included. On the first routed layout this took setup
# at SS from -92.6 to -26.1 ps in about 90 s; the worst paths there crossed the
# eastern memory column several times.
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -all_gains -more_rounds \
    -extract_args "-ext_model_file $::env(RCX_RULES)"
