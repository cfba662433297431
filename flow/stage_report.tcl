# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*]] {
            read_liberty -corner $corner $library
        }
    }
    foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_liberty -corner $corner $library_dir/$memory.lib
    }
}

# DESIGN
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
# The stage's own estimate: the flow's wire values, or the extraction rules
# where the flow gives them.
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
    # The timer takes extracted values only through a SPEF.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(STAGE_DB)]_report.spef
    write_spef $spef
    read_spef $spef
} elseif {$parasitics eq "global"} {
    read_guides $::env(STAGE_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# SLACK
puts "setup, worst corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, worst corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes slow -format end -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCKS
foreach corner {slow fast} {
    puts "clock latency and skew, $corner corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
}

# MEMORY CLOCK LEAD
source [file join [file dirname [info script]] memory_clock.tcl]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [lindex [launch_arrivals $name] 0] launch_pin launch_arrival
    set memory_arrival [fast_arrival $name/clk]
    puts [format "memory clock: %s at %.1f ps at the fast corner, %.1f ps ahead of %s" \
        $name $memory_arrival [expr {$launch_arrival - $memory_arrival}] $launch_pin]
}

# SCAN ENABLE TREE
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set widest 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
                incr buffers
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} {
        incr depth
    }
    set frontier $next
}
puts "scan_en tree: $buffers buffers in $depth levels, at most $widest loads a net"

# AREA
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILL* [$master getName]] && ![string match TAPCELL* [$master getName]]
        && ![string match DECAP* [$master getName]]} {
        incr cells
    }
}
puts "cells: $cells, without fill, decap and taps"
report_design_area
