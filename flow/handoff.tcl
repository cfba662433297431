# LIBRARIES
# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $::env(HANDOFF_CORNER)]
foreach vt {LVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*]] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$memory.lib
}

# DESIGN
set handoff $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
read_spef $handoff/cqi_engine.spef
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
if {$::env(HANDOFF_MODE) ne "views"} {
    read_sdc constraints/$::env(HANDOFF_MODE).sdc
    write_sdc $handoff/cqi_engine_$::env(HANDOFF_MODE).sdc
    exit
}

# TIMING MODEL
# The constraints leave out set_driving_cell, which the model would otherwise
# count into every arc from the clock port. The model is of the functional
# mode only (test_mode and scan_en held low), so shift is not modelled.
read_sdc $handoff/views.sdc
if {[info exists ::env(HANDOFF_TIMING_SETTINGS)]} {
    eval $::env(HANDOFF_TIMING_SETTINGS)
}
set name cqi_engine_[string tolower $tag]
write_timing_model -library_name $name $handoff/$name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ABSTRACT
if {$tag eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bounding_box.lef
}
