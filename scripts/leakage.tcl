# TT LIBRARIES
set lib_dir $::env(PLATFORM_LIB)
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_*.lib*]] {
        read_liberty $lib
    }
}
# The memories have one typical view each, so their figure is an estimate.
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$memory.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design cqi_engine
read_spef $::env(SPEF)

# LEAKAGE BY THRESHOLD VOLTAGE
set scene [sta::cmd_scene]
foreach group {LVT SLVT RVT SRAM} {
    set leakage($group) 0.0
    set count($group) 0
}
set spare_leakage 0.0
set spare_count 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
        set group [dict get {L LVT SL SLVT R RVT} $suffix]
    } elseif {[string match fakeram* $cell]} {
        set group SRAM
    } else {
        error "leakage: $cell has no threshold voltage suffix"
    }
    set power [sta::instance_power $inst $scene]
    set leakage($group) [expr {$leakage($group) + [lindex $power 2]}]
    incr count($group)
    if {[string match spare_* [get_name $inst]]} {
        set spare_leakage [expr {$spare_leakage + [lindex $power 2]}]
        incr spare_count
    }
}

set cells_total 0.0
puts [format "%-6s %8s %12s" group cells leakage_uW]
foreach group {LVT SLVT RVT SRAM} {
    puts [format "%-6s %8d %12.2f" $group $count($group) [expr {$leakage($group) * 1e6}]]
    if {$group ne "SRAM"} {
        set cells_total [expr {$cells_total + $leakage($group)}]
    }
}
puts [format "%-6s %8s %12.2f" cells "" [expr {$cells_total * 1e6}]]
puts [format "%-6s %8d %12.2f" spares $spare_count [expr {$spare_leakage * 1e6}]]
