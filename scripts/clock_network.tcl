# Clock network of a final layout, one corner a session.
#
# Walks the trees of clk and pclk from their ports through buffers, inverters
# and clock gates to the sinks, and writes tab-separated tables into
# NETWORK_OUT for scripts/clock_network.py to join:
#   stages_CORNER.tsv  every tree cell: clock, level, leg, master, place,
#                      fanout and clock arrivals at its output (ps)
#   gates_CORNER.tsv   every clock gate: registers below it, its fanout, its
#                      distance to their centroid and the arrivals
#   sinks_CORNER.tsv   every sink: clock, leg, kind, arrivals, levels, gate
#   paths_CORNER.tsv   with NETWORK_PATHS: the worst setup paths, each with
#                      the last tree pin that launch and capture share and the
#                      latency below it on either side
#   power_CORNER.tsv   with NETWORK_ACTIVITY: power of every tree cell and of
#                      its output net, the net's switching split by wire, tree
#                      pins and sink pins
#
# Environment: NETWORK_DEF, NETWORK_SPEF, NETWORK_OUT; NETWORK_SDC
# (constraints/func.sdc), NETWORK_CORNER (SS, FF or TT), NETWORK_PATHS (0),
# NETWORK_ACTIVITY (an annotation of pin activities, sourced as it is).
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CLOCK NETWORK FAIL: $message"
    exit 1
}

set def [setting NETWORK_DEF ""]
set spef [setting NETWORK_SPEF ""]
set sdc [setting NETWORK_SDC constraints/func.sdc]
set corner [setting NETWORK_CORNER SS]
set out [setting NETWORK_OUT ""]
set path_count [setting NETWORK_PATHS 0]
set activity [setting NETWORK_ACTIVITY ""]
# NETWORK_DB in place of the SPEF, with the DEF for its outline, judges a stage before routing, on
# the placement estimate from the extraction rules (LAYER_PARASITICS_FILE).
set db [setting NETWORK_DB ""]
# Without either, the DEF is timed on the platform's wire values, which serves
# for the power of a stage (its wire capacitance) but not for its timing.
set inputs [expr {$db ne "" ? [list $db $def $sdc $::env(LAYER_PARASITICS_FILE)] : [list $def $sdc]}]
if {$spef ne "" && ![file isfile $spef]} {
    fail "parasitics '$spef' are missing"
}
foreach file $inputs {
    if {$file eq "" || ![file isfile $file]} {
        fail "input '$file' is missing"
    }
}
if {$out eq ""} {
    fail "NETWORK_OUT is not set"
}
if {$activity ne "" && ![file isfile $activity]} {
    fail "activity '$activity' is missing"
}
if {$corner ni {SS FF TT}} {
    fail "unknown corner '$corner'"
}
file mkdir $out

# LIBRARIES
# The design uses LVT and SLVT cells only; RVT is read as well, so that a
# cell of it would still be timed and not dropped.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[setting NETWORK_DB ""] eq ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}
set memories {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
if {[setting NETWORK_DB ""] eq ""} {
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
}
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# DESIGN
if {$db ne ""} {
    read_db $db
} else {
    read_def $def
}
set ::clock_tree_built 1
read_sdc $sdc
if {$db ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
} elseif {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# LEGS
# The inner corner is the reflex vertex of the DEF's outline: the west leg
# lies above it, the south leg east of it, the corner square below and west.
set file [open $def]
set text [read $file]
close $file
if {![regexp {DIEAREA([^;]*);} $text -> outline]} {
    fail "$def has no outline"
}
set die [$block getDieArea]
set corner_xy {}
foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $outline] {
    if {$x > 0 && $y > 0 && $x < [$die xMax] && $y < [$die yMax]} {
        set corner_xy [list $x $y]
    }
}
if {$corner_xy eq ""} {
    fail "the outline has no inner corner"
}
lassign $corner_xy corner_x corner_y
unset text

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leg_of {inst} {
    lassign [centre $inst] x y
    if {$y >= $::corner_y} {
        return west
    }
    if {$x >= $::corner_x} {
        return south
    }
    return corner
}

proc um {dbu} {
    return [format %.2f [ord::dbu_to_microns $dbu]]
}

# TREE WALK
# A tree cell is a buffer, an inverter or a clock gate on a clock net; its
# input is A, or CLK for a gate. Every other input on a clock net is a sink.
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]}]
}

proc tree_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin_name kind} {
    set value [get_property [get_pins $pin_name] arrival_${kind}_rise]
    if {![string is double -strict $value]} {
        fail "$pin_name has no clock arrival"
    }
    return $value
}

# cells: tree cell name -> {clock level parent gate}
# sinks: list of {clock iterm level parent gate}
set cells [dict create]
set sinks {}
foreach clock {clk pclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        fail "no port $clock"
    }
    # Each entry: net, level of its driver (0 for the port), driver cell
    # (port for the port), first gate above it.
    set todo [list [list [$bterm getNet] 0 port ""]]
    while {[llength $todo] > 0} {
        set todo [lassign $todo entry]
        lassign $entry net level parent gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] && [tree_input $inst] eq $iterm} {
                set name [$inst getName]
                if {[dict exists $cells $name]} {
                    fail "$name is reached twice"
                }
                set own_gate $gate
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    set own_gate $name
                }
                dict set cells $name [list $clock [expr {$level + 1}] $parent $own_gate]
                set output [tree_output $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    fail "$name drives nothing"
                }
                lappend todo [list [$output getNet] [expr {$level + 1}] $name $own_gate]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks [list $clock $iterm $level $parent $gate]
            } else {
                # A clock gate's enable or a test-mode input does not sit on a clock net.
                fail "[pin_name $iterm] on clock net [$net getName] is neither a tree input nor a clock pin"
            }
        }
    }
}
puts "clock network: [dict size $cells] tree cells, [llength $sinks] sinks"
if {[llength $sinks] == 0} {
    fail "no clock sinks found"
}

# STAGES
set file [open $out/stages_$corner.tsv w]
puts $file "clock\tcell\tmaster\tlevel\tleg\tx_um\ty_um\tparent\tgate\tfanout\tlate_ps\tearly_ps"
dict for {name row} $cells {
    lassign $row clock level parent gate
    set inst [$block findInst $name]
    set output [tree_output $inst]
    set fanout 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    lassign [centre $inst] x y
    puts $file [join [list $clock $name [[$inst getMaster] getName] $level [leg_of $inst] [um $x] [um $y] $parent $gate $fanout \
        [arrival [pin_name $output] max] [arrival [pin_name $output] min]] \t]
}
close $file

# SINKS AND GATES
set file [open $out/sinks_$corner.tsv w]
puts $file "clock\tpin\tkind\tlevel\tleg\tgate\tlate_ps\tearly_ps"
set gate_sinks [dict create]
foreach sink $sinks {
    lassign $sink clock iterm level parent gate
    set inst [$iterm getInst]
    set kind [expr {[$inst isBlock] ? "memory" : "register"}]
    puts $file [join [list $clock [pin_name $iterm] $kind $level [leg_of $inst] $gate \
        [arrival [pin_name $iterm] max] [arrival [pin_name $iterm] min]] \t]
    if {$gate ne ""} {
        dict lappend gate_sinks $gate $inst
    }
}
close $file

set file [open $out/gates_$corner.tsv w]
puts $file "gate\tclock\tleg\tx_um\ty_um\tlevel\tregisters\tfanout\tcentroid_x_um\tcentroid_y_um\tdistance_um\tfarthest_um\tgate_late_ps\tregisters_late_ps\tgate_early_ps\tregisters_early_ps"
dict for {name row} $cells {
    lassign $row clock level parent gate
    if {$gate ne $name} continue
    set inst [$block findInst $name]
    if {![dict exists $gate_sinks $name]} {
        fail "clock gate $name clocks no register"
    }
    set registers [dict get $gate_sinks $name]
    set sum_x 0.0
    set sum_y 0.0
    set late 0.0
    set early 0.0
    foreach register $registers {
        lassign [centre $register] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    set centroid_x [expr {$sum_x / $count}]
    set centroid_y [expr {$sum_y / $count}]
    set farthest 0.0
    foreach register $registers {
        lassign [centre $register] x y
        set farthest [expr {max($farthest, abs($x - $centroid_x) + abs($y - $centroid_y))}]
    }
    foreach sink $sinks {
        lassign $sink sink_clock iterm sink_level sink_parent sink_gate
        if {$sink_gate eq $name} {
            set late [expr {$late + [arrival [pin_name $iterm] max]}]
            set early [expr {$early + [arrival [pin_name $iterm] min]}]
        }
    }
    lassign [centre $inst] x y
    set fanout 0
    foreach iterm [[[tree_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
    set gclk [pin_name [tree_output $inst]]
    puts $file [join [list $name $clock [leg_of $inst] [um $x] [um $y] $level $count $fanout \
        [um [expr {round($centroid_x)}]] [um [expr {round($centroid_y)}]] [um [expr {round($distance)}]] [um [expr {round($farthest)}]] \
        [arrival $gclk max] [expr {$late / $count}] [arrival $gclk min] [expr {$early / $count}]] \t]
}
close $file

# SHARED LATENCY ON THE WORST SETUP PATHS
# For each path, the tree pins above the launching and the capturing clock
# pin are listed from the port down; the last pin on both lists is where the
# two clock paths part. Below it, launch is taken late and capture early, as
# the derates take them.
proc clock_pin_of {pin} {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
        # A port.
        return NULL
    }
    # The database keeps the bus brackets of a flat name escaped; the timer
    # may give the name with or without them.
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name in the database"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

proc tree_chain {iterm} {
    # Driver output pins from the sink's net up to the port, sink side first.
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend chain [pin_name $driver]
        set input [tree_input [$driver getInst]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [lreverse $chain]
}

if {$path_count > 0} {
  if {[catch {
    set file [open $out/paths_$corner.tsv w]
    puts $file "startpoint\tendpoint\tslack_ps\tshared_pin\tshared_late_ps\tshared_early_ps\tlaunch_ps\tcapture_ps\tlaunch_below_ps\tcapture_below_ps"
    set written 0
    # The path ends are read out first: a later arrival query may free them.
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count [expr {2 * $path_count}] -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
    }
    set ends [lsort -real -index 2 $ends]
    foreach path_end $ends {
        lassign $path_end start end slack
        set launch [clock_pin_of $start]
        set capture [clock_pin_of $end]
        if {$launch eq "NULL" || $capture eq "NULL"} {
            # A path from or to a port has one clock path only.
            continue
        }
        set up_launch [tree_chain $launch]
        set up_capture [tree_chain $capture]
        set shared ""
        foreach a $up_launch b $up_capture {
            if {$a ne $b} break
            set shared $a
        }
        if {$shared eq ""} {
            # Launch and capture on different clocks (a synchronized crossing).
            continue
        }
        set first_cell [lindex [split [lindex $up_launch 0] /] 0]
        if {![dict exists $::cells $first_cell] || [lindex [dict get $::cells $first_cell] 0] ne "clk"} {
            # Only clk's paths are judged; pclk's tree is small and slow paths have none.
            continue
        }
        if {$written >= $path_count} break
        set launch_late [arrival [pin_name $launch] max]
        set capture_early [arrival [pin_name $capture] min]
        set shared_late [arrival $shared max]
        set shared_early [arrival $shared min]
        puts $file [join [list [get_full_name $start] [get_full_name $end] $slack \
            $shared $shared_late $shared_early $launch_late $capture_early \
            [expr {$launch_late - $shared_late}] [expr {$capture_early - $shared_early}]] \t]
        incr written
    }
    close $file
    if {$written == 0} {
        fail "no register-to-register setup path found"
    }
    puts "clock network: the $written worst register-to-register setup paths of clk"
  } message]} { puts $::errorInfo; exit 1 }
}

# POWER
# With the workload's pin activities annotated, each tree cell's internal
# and leakage power is its own, and the switching power of its output net is
# split in proportion to the wire, the tree cells' input pins and the sinks'
# clock pins on it. Each sink's own internal power is written apart.
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
    set file [open $out/power_$corner.tsv w]
    puts $file "clock\tcell\tkind\tinternal_w\tleakage_w\tswitching_w\twire_w\ttree_pins_w\tsink_pins_w\tsink_pin_kind"
    dict for {name row} $cells {
        lassign $row clock level parent gate
        set inst [$block findInst $name]
        set sta_inst [get_cells $name]
        lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
        set net [get_nets [[[tree_output $inst] getNet] getName]]
        set total_cap [sta::Net_capacitance $net $scene max]
        set wire_cap [sta::Net_wire_capacitance $net $scene max]
        set tree_cap 0.0
        set register_cap 0.0
        set memory_cap 0.0
        foreach iterm [[[tree_output $inst] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set port [sta::Pin_liberty_port [get_pins [pin_name $iterm]]]
            set cap [sta::LibertyPort_capacitance $port $scene max]
            set load [$iterm getInst]
            if {[is_tree_cell $load] && [tree_input $load] eq $iterm} {
                set tree_cap [expr {$tree_cap + $cap}]
            } elseif {[$load isBlock]} {
                set memory_cap [expr {$memory_cap + $cap}]
            } else {
                set register_cap [expr {$register_cap + $cap}]
            }
        }
        if {$total_cap <= 0} {
            fail "$name drives a net without capacitance"
        }
        set share [expr {$switching / $total_cap}]
        set sink_cap [expr {$register_cap + $memory_cap}]
        set sink_kind [expr {$memory_cap > 0 ? ($register_cap > 0 ? "both" : "memory") : ($register_cap > 0 ? "register" : "none")}]
        # The rest of the net's capacitance, after the pins, is its wire.
        set wire [expr {$switching - $share * ($tree_cap + $sink_cap)}]
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
        puts $file [join [list $clock $name $kind $internal $leakage $switching $wire \
            [expr {$share * $tree_cap}] [expr {$share * $sink_cap}] $sink_kind] \t]
    }
    foreach sink $sinks {
        lassign $sink clock iterm level parent gate
        set inst [$iterm getInst]
        lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage total
        set kind [expr {[$inst isBlock] ? "memory" : "register"}]
        puts $file [join [list $clock [$inst getName] $kind $internal $leakage 0 0 0 0 none] \t]
    }
    close $file
    set design [sta::design_power $scene]
    puts "clock network: design power [lindex $design 3] W"
}
puts "clock network: tables in $out"
