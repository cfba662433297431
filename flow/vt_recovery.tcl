# THRESHOLD VOLTAGE RECOVERY
# Environment: VT_RECOVERY_DB, VT_RECOVERY_SPEF, VT_RECOVERY_DIR; optional
# VT_RECOVERY_SETUP_GUARD (14.0 ps at SS,
# the routed repair's aim), VT_RECOVERY_HOLD_MARGIN (2.0 ps at
# FF), VT_RECOVERY_BATCH (200 cells).
#
# Repair takes SLVT cells wherever a path falls short at the stage it runs,
# and many of those paths have slack again once the layout is routed. An SLVT
# cell leaks about ten times as much as its LVT twin, which has the same
# footprint and pins, so the swap leaves placement, wires and parasitics as
# they are. Clock tree cells, clock gates and the leaf recovery's cells are
# left alone. Cells go in order of their slack, the most first, in batches;
# a swapped cell stands only while every path through it keeps the setup
# guard at SS and the hold margin at FF, or loses nothing where it was short
# already.
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set setup_guard [setting VT_RECOVERY_SETUP_GUARD 14.0]
set hold_margin [setting VT_RECOVERY_HOLD_MARGIN 2.0]
set batch_size [setting VT_RECOVERY_BATCH 200]
set out $::env(VT_RECOVERY_DIR)
file mkdir $out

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

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $::env(VT_RECOVERY_DB)
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VT_RECOVERY_SPEF)
}
set ::clock_tree_built 1
source constraints/flow.sdc

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc summary {} {
    global slow fast
    return [list [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
        [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
}
proc share {} {
    global block
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
lassign [summary] start_setup start_hold start_hold_ss
lassign [share] start_slvt cells
puts [format "vt recovery: start, setup SS %.1f ps, hold FF %.1f, hold SS %.1f, SLVT %d of %d cells" \
    $start_setup $start_hold $start_hold_ss $start_slvt $cells]

# CANDIDATES
# Logic cells only: an SLVT cell on a clock net (tree buffers, clock gates,
# the root) keeps its Vt, since the tree was balanced with it.
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc pin_slacks {name} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        # Pin properties are in the libraries' unit, ps.
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late]} {
            set setup [expr {min($setup, $late)}]
        }
        if {[string is double -strict $early]} {
            set hold [expr {min($hold, $early)}]
        }
    }
    return [list $setup $hold]
}

set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[string match ICG* $master] || [on_clock $inst]} {
        incr kept_clock
        continue
    }
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
    set name [$inst getName]
    lappend candidates [list [lindex [pin_slacks $name] 0] $name $master]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt recovery: [llength $candidates] SLVT logic cells are candidates, $kept_clock clock cells kept"

# SWAPS
set swapped 0
set refused 0
set recovered [dict create]
set report [open $out/vt_recovery.tsv w]
puts $report "cell\tfrom\tto\tsetup_before_ps\tsetup_ps\thold_ps\tresult"
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    set before {}
    foreach candidate $batch {
        lappend before [pin_slacks [lindex $candidate 1]]
    }
    foreach candidate $batch {
        lassign $candidate slack name from
        replace_cell [get_cells $name] [regsub {_SL$} $from _L]
    }
    foreach candidate $batch slacks $before {
        lassign $candidate slack name from
        lassign $slacks setup_before hold_before
        lassign [pin_slacks $name] setup_after hold_after
        set setup_floor [expr {min($setup_guard, $setup_before)}]
        set hold_floor [expr {min($hold_margin, $hold_before)}]
        if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
            replace_cell [get_cells $name] $from
            set result refused
            incr refused
        } else {
            set result swapped
            incr swapped
            # Keyed by the timer's name, which has no escapes before brackets.
            dict set recovered [get_full_name [get_cells $name]] [list $name $from]
        }
        puts $report [join [list $name $from [regsub {_SL$} $from _L] [format %.1f $setup_before] \
            [format %.1f $setup_after] [format %.1f $hold_after] $result] \t]
    }
}

# LOADS
# A swapped cell's input pins load their drivers a little more, which can
# slow a path that does not pass through the cell. While the design's worst
# path is short of the floor, the swapped cells on it and on its nets' loads
# go back to SLVT.
set setup_floor [expr {min($setup_guard, $start_setup)}]
set restored 0
for {set round 0} {$round < 500} {incr round} {
    if {1e12 * [sta::worst_slack_scene $slow max] >= $setup_floor} break
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set back {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        lappend back $cell
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend back [get_full_name [get_cells -of_objects $load]]
            }
        }
    }
    set changed 0
    foreach cell [lsort -unique $back] {
        if {![dict exists $recovered $cell]} continue
        lassign [dict get $recovered $cell] name from
        replace_cell [get_cells $name] $from
        puts $report [join [list $name $from - - - - restored] \t]
        dict unset recovered $cell
        incr restored
        incr changed
    }
    if {!$changed} break
}
close $report
puts "vt recovery: $restored swapped cells restored to SLVT for their neighbours' paths"

# A refusal restores the cell after its batch's other swaps, so the last word
# is the design's own worst slack, which must keep the guard.
lassign [summary] end_setup end_hold end_hold_ss
lassign [share] end_slvt cells
puts [format "vt recovery: %d cells swapped to LVT, %d refused, %d restored" $swapped $refused $restored]
puts [format "vt recovery: end, setup SS %.1f ps, hold FF %.1f, hold SS %.1f, SLVT %d of %d cells (%.2f %%, from %.2f %%)" \
    $end_setup $end_hold $end_hold_ss $end_slvt $cells [expr {100.0 * $end_slvt / $cells}] [expr {100.0 * $start_slvt / $cells}]]
if {$end_setup < min($setup_guard, $start_setup) || $end_hold < min($hold_margin, $start_hold)} {
    error "vt recovery: the swaps left setup at $end_setup ps or hold at $end_hold ps below the guard"
}
write_db $out/5_vt_recovery.odb
write_def $out/5_vt_recovery.def
