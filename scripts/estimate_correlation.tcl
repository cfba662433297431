# Environment: CORRELATION_DB, CORRELATION_SDC, CORRELATION_PATHS (output);
# either CORRELATION_SPEF (extracted) or an estimate from the placement, or
# from global routes with CORRELATION_GUIDES, set by CORRELATION_ESTIMATE_TCL
# or else as the flow sets it after the clock tree; CORRELATION_MATCH (paths
# to time again) or CORRELATION_COUNT (worst paths); optional CORRELATION_NETS
# and CORRELATION_ESTIMATE_SPEF (outputs).
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CORRELATION FAIL: $message"
    exit 1
}

set database [setting CORRELATION_DB ""]
set sdc [setting CORRELATION_SDC ""]
set spef [setting CORRELATION_SPEF ""]
set estimate_tcl [setting CORRELATION_ESTIMATE_TCL ""]
set guides [setting CORRELATION_GUIDES ""]
set match_file [setting CORRELATION_MATCH ""]
set path_count [setting CORRELATION_COUNT 200]
set paths_file [setting CORRELATION_PATHS ""]
set nets_file [setting CORRELATION_NETS ""]
set estimate_spef [setting CORRELATION_ESTIMATE_SPEF ""]
foreach file [concat [list $database $sdc] $spef $estimate_tcl $guides $match_file] {
    if {$file eq "" || ![file isfile $file]} {
        fail "input '$file' is missing"
    }
}
if {$paths_file eq ""} {
    fail "CORRELATION_PATHS names no output"
}

# LIBRARIES
# Slow corner only, so every delay and slew below is the one at SS.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
        read_liberty $library
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$memory.lib
}

# DESIGN
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    report_parasitic_annotation
    set parasitics extracted
} else {
    if {$estimate_tcl ne ""} {
        source $estimate_tcl
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
    }
    set source -placement
    if {$guides ne ""} {
        read_guides $guides
        set source -global_routing
    }
    if {$estimate_spef ne ""} {
        estimate_parasitics $source -spef_file $estimate_spef
    } else {
        estimate_parasitics $source
    }
    set parasitics "estimated $source"
}
puts "parasitics: $parasitics"
report_worst_slack -max -digits 1

# PATH MEASURES
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return {}
}

proc routed_length {net} {
    set wire [[ord::get_db_block] findNet [get_full_name $net]]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set wire [$wire getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0.0
    }
    return [ord::dbu_to_microns [$wire getLength]]
}

proc measure {path_end} {
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    if {[get_property $start_pin is_port]} {
        set start [get_full_name $start_pin]
        set launch_latency 0.0
    } else {
        set start_inst [get_property $start_pin instance]
        set start [get_full_name $start_inst]
        set launch_pin [clock_pin $start_inst]
        if {$launch_pin eq {}} {
            fail "no clock pin on startpoint $start"
        }
        set launch_latency [get_property $launch_pin arrival_max_rise]
    }
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin eq {} || $capture_pin eq "NULL"} {
        set capture_latency 0.0
    } else {
        set capture_latency [get_property $capture_pin arrival_min_rise]
    }

    set cell_delay 0.0
    set wire_delay 0.0
    set wire_cap 0.0
    set pin_cap 0.0
    set length 0.0
    set slew_sum 0.0
    set slew_max 0.0
    set loads 0
    set cells {}
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        set is_port [get_property $pin is_port]
        set direction [get_property $pin direction]
        if {($is_port && $direction eq "output") || (!$is_port && $direction eq "input")} {
            set wire_delay [expr {$wire_delay + $delay}]
            set slew [get_property $pin slew_max]
            set slew_sum [expr {$slew_sum + $slew}]
            set slew_max [expr {max($slew_max, $slew)}]
            incr loads
        } else {
            set cell_delay [expr {$cell_delay + $delay}]
            set inst [get_property $pin instance]
            lappend cells "[get_full_name $inst]:[get_property $inst ref_name]"
        }
    }
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        set is_port [get_property $pin is_port]
        set direction [get_property $pin direction]
        if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
            set net [get_nets -of_objects $pin]
            set wire_cap [expr {$wire_cap + [get_property $net wire_capacitance]}]
            set pin_cap [expr {$pin_cap + [get_property $net pin_capacitance]}]
            set length [expr {$length + [routed_length $net]}]
        }
    }
    set mean_slew [expr {$loads ? $slew_sum / $loads : 0.0}]
    return [list $start [get_full_name [get_property $path_end endpoint]] \
        [format %.2f [get_property $path_end slack]] [format %.2f [get_property $path_end arrival]] \
        [format %.2f [get_property $path_end required]] [format %.2f $launch_latency] \
        [format %.2f $capture_latency] [format %.2f [expr {$start_arrival - $launch_latency}]] \
        [format %.2f $cell_delay] [format %.2f $wire_delay] [format %.3f $wire_cap] [format %.3f $pin_cap] \
        [format %.2f $mean_slew] [format %.2f $slew_max] [format %.1f $length] [join $cells " "]]
}

# WORST PATHS OR MATCHED PATHS
set path_ends {}
if {$match_file eq ""} {
    set found [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set path_ends [lrange $found 0 [expr {$path_count - 1}]]
    if {[llength $path_ends] < $path_count} {
        fail "only [llength $path_ends] setup paths found, $path_count asked"
    }
} else {
    set stream [open $match_file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line "\t"] index start end
        set from [get_ports -quiet $start]
        if {$from eq {}} {
            set from [get_cells -quiet $start]
        }
        set to [get_pins -quiet $end]
        if {$to eq {}} {
            set to [get_ports -quiet $end]
        }
        if {$from eq {} || $to eq {}} {
            fail "path $index from $start to $end has no match in $database"
        }
        set found [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
        if {[llength $found] == 0} {
            fail "path $index from $start to $end is not timed in $database"
        }
        lappend path_ends [lindex $found 0]
    }
    close $stream
}

set columns {index start end slack arrival required launch_latency capture_latency start_delay
    cell_delay wire_delay wire_cap pin_cap mean_slew max_slew routed_length cells}
set stream [open $paths_file w]
puts $stream [join $columns "\t"]
set index 0
foreach path_end $path_ends {
    incr index
    puts $stream [join [concat $index [measure $path_end]] "\t"]
}
close $stream
puts "paths: $index written to $paths_file"

# ROUTED LENGTH BY LAYER
if {$nets_file ne ""} {
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set stream [open $nets_file w]
    puts $stream [join [concat net type vias $layers] "\t"]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set lengths [dict create]
        foreach layer $layers {
            dict set lengths $layer 0
        }
        set vias 0
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
        set row [list [$net getName] [$net getSigType] $vias]
        foreach layer $layers {
            lappend row [format %.3f [ord::dbu_to_microns [dict get $lengths $layer]]]
        }
        puts $stream [join $row "\t"]
    }
    close $stream
    puts "nets: routed lengths written to $nets_file"
}
puts "correlation: done"
