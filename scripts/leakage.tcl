# UNIT ROWS
# The same rows as the SLVT report's; a row named \1 takes the pattern's
# first group as its name.
set unit_rows {}
set handle [open [file join [file dirname [file normalize [info script]]] cell_units.txt]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> label pattern]} {
        error "leakage: unit row '$line' is not a name and a pattern"
    }
    lappend unit_rows $label $pattern
}
close $handle

proc unit_of {name} {
    set index 0
    foreach {label pattern} $::unit_rows {
        if {[regexp -- $pattern $name -> group]} {
            return [list $index [expr {$label eq "\\1" ? $group : $label}]]
        }
        incr index
    }
    error "leakage: $name matches no unit row"
}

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
    if {$group eq "SRAM"} continue
    lassign [unit_of [string map {\\ {}} [get_name $inst]]] index unit
    if {![info exists unit_leakage($unit)]} {
        set unit_leakage($unit) 0.0
        set unit_slvt($unit) 0.0
        set unit_count($unit) 0
        lappend unit_order [list $index $unit]
    }
    set unit_leakage($unit) [expr {$unit_leakage($unit) + [lindex $power 2]}]
    incr unit_count($unit)
    if {$group eq "SLVT"} {
        set unit_slvt($unit) [expr {$unit_slvt($unit) + [lindex $power 2]}]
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

# LEAKAGE BY UNIT
# Standard cells only, so the leakage column adds up to the cells row above.
puts ""
puts [format "%-18s %8s %12s %15s %10s" unit cells leakage_uW SLVT_leakage_% of_cells_%]
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $unit_order]] {
    set unit [lindex $entry 1]
    puts [format "%-18s %8d %12.2f %15.2f %10.2f" $unit $unit_count($unit) [expr {$unit_leakage($unit) * 1e6}] \
        [expr {100.0 * $unit_slvt($unit) / $unit_leakage($unit)}] [expr {100.0 * $unit_leakage($unit) / $cells_total}]]
}
puts [format "%-18s %8d %12.2f %15.2f %10.2f" total [expr {$count(LVT) + $count(SLVT) + $count(RVT)}] \
    [expr {$cells_total * 1e6}] [expr {100.0 * $leakage(SLVT) / $cells_total}] 100.0]
