# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$memory.lib
}

# DESIGN
if {[string match *.odb $::env(TRIAGE_LAYOUT)]} {
    read_db $::env(TRIAGE_LAYOUT)
} else {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$memory.lef
    }
    read_def $::env(TRIAGE_LAYOUT)
}
set sdc_mode func
set ::clock_tree_built [expr {$::env(TRIAGE_PROPAGATED) == 1}]
source constraints/cqi_engine.sdc
if {[info exists ::env(TRIAGE_SPEF)] && $::env(TRIAGE_SPEF) ne ""} {
    read_spef $::env(TRIAGE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# ENDPOINTS
# Every setup endpoint of clk below the threshold, worst path each.
report_worst_slack -max -digits 1
report_tns -digits 1
if {![info exists ::env(TRIAGE_PATHS)]} {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(TRIAGE_SLACK) -format end -digits 1 > $::env(TRIAGE_OUT)}
