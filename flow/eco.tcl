set_thread_count 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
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
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# The router's own repair settings for this stage, if the make include gives any.
if {[info exists ::env(ECO_SETTINGS)]} {
    eval $::env(ECO_SETTINGS)
}
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] route.tcl]

# PARASITICS AND CONSTRAINTS
# The extraction rules hold one process corner, so both timing corners read
# the same SPEF. The constraints come after it because their port budgets
# are measured from the extracted clock tree.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints source their shared file by a relative path, so the stage
# runs from the project root.
set ::clock_tree_built 1
source constraints/flow.sdc

# PROCEDURES
proc slack_summary {} {
    set summary {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            dict set summary $corner $check [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
            dict set summary $corner ${check}_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
        }
    }
    return $summary
}

proc report_summary {label summary} {
    puts [format "%s: setup SS %.1f ps (TNS %.1f), setup FF %.1f, hold FF %.1f (TNS %.1f), hold SS %.1f" $label \
        [dict get $summary slow max] [dict get $summary slow max_tns] [dict get $summary fast max] \
        [dict get $summary fast min] [dict get $summary fast min_tns] [dict get $summary slow min]]
}

# Master, origin and pin nets of every cell, to find what a repair changed.
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $state
}

proc worst_slack {summary} {
    expr {min([dict get $summary slow max], [dict get $summary fast max], [dict get $summary slow min], [dict get $summary fast min])}
}

# Scan outputs are joined to their chains after the flow has buffered the
# ports, so an output whose net also feeds logic gets its buffer here,
# beside the port.
proc buffer_outputs {block master} {
    set count 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} continue
        set name [string map {[ _ ] {}} [$port getName]]
        set inst [odb::dbInst_create $block $master ${name}_port_buffer]
        set port_net [odb::dbNet_create $block ${name}_port]
        $port disconnect
        $port connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
        set box [$port getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        puts "eco: port buffer on [$port getName], whose net feeds $loads cell inputs"
        incr count
    }
    return $count
}

# Registers that capture short of the setup aim and launch with room to
# spare take their clock from a delay buffer on their leaf net. The lane
# minima of lane 1 miss by up to 15 ps, while their own outputs keep 25 ps or
# more (int24), and a data path there no longer shortens under repair.
proc useful_skew {aim buffer_cell largest_shift} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */D] {
        set capture [get_property $pin slack_max]
        if {![string is double -strict $capture] || $capture >= $aim} continue
        set inst [get_cells -of_objects $pin]
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {[llength $outputs] != 1} continue
        set launch [get_property $outputs slack_max]
        # The register's output paths keep the aim after the largest shift
        # that one buffer gives.
        if {![string is double -strict $launch] || $launch - $largest_shift < $aim} continue
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend leaves $net [get_full_name $clock_pin]
    }
    set count 0
    dict for {net pins} $leaves {
        set index $::useful_skew_count
        insert_buffer -load_pins $pins -buffer_cell $buffer_cell \
            -buffer_name useful_skew_$index -net_name useful_skew_net_$index
        puts "eco: useful skew buffer $index on $net for [llength $pins] registers"
        incr ::useful_skew_count
        incr count
    }
    return $count
}
set ::useful_skew_count 0

# START
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set start [slack_summary]
report_summary "routed" $start

# SETTINGS
# Setup repair aims 30 ps past zero, because the nets of new and resized
# cells are timed on estimates until they are routed and extracted. Aiming
# 10 ps past it, the repair stopped at -65 ps by its own estimate, against
# -29 ps. Hold repair aims 2 ps past zero at either corner. At 5 ps it also
# padded ends that meet hold narrowly, with 1,160 buffers against 595, and
# twice the cells meant twice the nets to route again.
set setup_margin 30
set hold_margin 2
set setup_guard 11.0
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 5}]
set best $start

for {set round 1} {$round <= $rounds} {incr round} {
    set round_start [clock seconds]
    puts "eco round $round"

    # REPAIR
    remove_fillers
    set before [cell_state $block]
    global_route -start_incremental
    set port_buffers 0
    if {$round == 1} {
        set port_buffers [buffer_outputs $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]
    }
    # A register still short after a round may take a second buffer.
    set skew_buffers [useful_skew [expr {$setup_guard + 4.0}] BUFx2_ASAP7_75t_L 30.0]
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # LEGALIZATION
    # Cells that repair left alone are locked, so that only new, resized and
    # moved cells find legal sites and the other wires stay valid.
    set repaired [cell_state $block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [dict get $repaired $name] 0 1]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # TOUCHED NETS
    set after [cell_state $block]
    set touched {}
    set added 0
    set resized 0
    set moved 0
    dict for {name cell} $after {
        lassign $cell master location pins
        if {![dict exists $before $name]} {
            incr added
            foreach {pin net} $pins {
                dict set touched $net 1
            }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_pins
        if {$old_master ne $master || $old_location ne $location} {
            if {$old_master ne $master} {
                incr resized
            } else {
                incr moved
            }
            foreach {pin net} [concat $old_pins $pins] {
                dict set touched $net 1
            }
            continue
        }
        # A cell that only changed nets, such as a register behind a new hold
        # buffer, keeps the wires of its other pins, its clock above all.
        foreach {pin net} $old_pins {
            if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                dict set touched $net 1
            }
        }
        foreach {pin net} $pins {
            if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
                dict set touched $net 1
            }
        }
    }
    set removed 0
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            incr removed
            foreach {pin net} [lindex $cell 2] {
                dict set touched $net 1
            }
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco round $round: $added cells added, $removed removed, $resized resized, $moved moved, wires of $rewired nets removed"

    # ROUTING
    global_route -end_incremental
    set drc_report $eco_dir/5_eco_drc_$round.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1

    # MARKERS
    # The report holds every marker of the design. Those at the pins on the
    # notch's edges are the die outline's, which no wire mends, and any other
    # marker makes the round unfit to keep.
    set sorted [exec python3 scripts/router_markers.py --markers $drc_report --def $::env(ECO_DEF)]
    if {![regexp {(\d+) in all, .*, (\d+) beyond them} $sorted -> violations other_markers]} {
        error "eco round $round: markers not counted: $sorted"
    }
    puts $sorted
    set antenna_violations [check_antennas -report_file $eco_dir/5_eco_antennas_$round.log]

    # FILL
    # The half-density blockages of the memory channels have served the
    # placement by now, and fill must reach under them: a spare cell in a
    # channel meets the row's taps only through fill.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getInstance] eq "NULL"} {
            odb::dbBlockage_destroy $blockage
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement

    # EXTRACTION
    set spef $eco_dir/5_eco_$round.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # RESULT
    # Routing again also moves wires of nets that no repair touched, so a
    # round can lose slack. Only a round that gains is written, and one that
    # does not ends the loop.
    set result [slack_summary]
    report_summary "eco round $round" $result
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kilobytes
    close $status
    puts [format "eco round %d: %d router violations (%d beyond the notch pins), %d antenna violations, %d s, peak %d MB" \
        $round $violations $other_markers $antenna_violations [expr {[clock seconds] - $round_start}] \
        [expr {$peak_kilobytes / 1024}]]

    # A round that buffered ports is kept for them, whatever its slack, so its
    # markers beyond the notch stop the stage. Sign-off's extraction read setup
    # 0.9 ps worse than this stage's on int19, so setup counts as met with the
    # 10 ps of release 1.1 and a guard.
    if {$other_markers > 0 && $port_buffers > 0} {
        error "eco round $round: $other_markers router markers beyond the notch pins (see $drc_report),\
            and the round's port buffers can't be dropped"
    }
    set met [expr {[worst_slack $result] >= 0 && [dict get $result slow max] >= $setup_guard}]
    set gained [expr {[worst_slack $result] >= [worst_slack $best] + 1.0 || $port_buffers > 0}]
    if {$other_markers > 0 || !$gained} {
        # The routed repair inside detailed routing may have left nothing for
        # this stage, and the routed database then passes on unchanged.
        if {$round == 1} {
            puts "eco round 1 is not kept, so the routed database stands"
            file copy -force $::env(ECO_DB) $eco_dir/5_eco.odb
            file copy -force [file rootname $::env(ECO_DB)].sdc $eco_dir/5_eco.sdc
            file copy -force $::env(ECO_SPEF) $eco_dir/5_eco.spef
            file copy -force $::env(ECO_DEF) $eco_dir/5_eco.def
        }
        if {$other_markers > 0} {
            puts "eco round $round: $other_markers router markers beyond the notch pins, so round [expr {$round - 1}] stands"
        } else {
            puts "eco round $round: worst slack gained under 1 ps, so round [expr {$round - 1}] stands"
        }
        break
    }
    set best $result

    # OUTPUT
    report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes slow -format end -group_path_count 1 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    file copy -force $spef $eco_dir/5_eco.spef
    write_db $eco_dir/5_eco.odb
    write_sdc $eco_dir/5_eco.sdc
    write_def $eco_dir/5_eco.def
    puts "eco round $round written"

    # Another round would only route again, which clears no violation that
    # this one left, so met timing ends the loop.
    if {$met} {
        puts "eco round $round: setup and hold met at both corners"
        break
    }
}
