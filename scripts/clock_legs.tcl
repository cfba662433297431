# Environment: LEGS_DEF, LEGS_REPORT; optional LEGS_SPEF, LEGS_SDC,
# LEGS_CORNER (SS or FF), LEGS_CLOCK (clk).
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CLOCK LEGS FAIL: $message"
    exit 1
}

set def [setting LEGS_DEF ""]
set spef [setting LEGS_SPEF ""]
set sdc [setting LEGS_SDC constraints/func.sdc]
set corner [setting LEGS_CORNER SS]
set clock_name [setting LEGS_CLOCK clk]
set report_file [setting LEGS_REPORT ""]
foreach file [list $def $sdc] {
    if {$file eq "" || ![file isfile $file]} {
        fail "input '$file' is missing"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    fail "parasitics '$spef' are missing"
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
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
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# REGIONS
# The inner corner is the reflex vertex of the DEF's outline.
set block [ord::get_db_block]
set file [open $def]
set text [read $file]
close $file
if {![regexp {DIEAREA([^;]*);} $text -> outline]} {
    fail "$def has no outline"
}
set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $outline]
set die [$block getDieArea]
set corner_xy {}
foreach {match x y} $points {
    if {$x > 0 && $y > 0 && $x < [$die xMax] && $y < [$die yMax]} {
        set corner_xy [list $x $y]
    }
}
if {$corner_xy eq ""} {
    fail "the outline has no inner corner"
}
lassign $corner_xy corner_x corner_y

proc region_of {inst} {
    global corner_x corner_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $corner_y} {
        return west_leg
    }
    if {$x >= $corner_x} {
        return south_leg
    }
    return corner_square
}

# TREE WALK
# From each sink the walk goes up through buffers, inverters and clock gates
# to the port; each stage's late arrival is kept once per pin.
proc stage_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

array set arrival {}
proc late_arrival {pin_name} {
    global arrival
    if {![info exists arrival($pin_name)]} {
        set value [get_property [get_pins $pin_name] arrival_max_rise]
        if {![string is double -strict $value]} {
            fail "$pin_name has no clock arrival"
        }
        set arrival($pin_name) $value
    }
    return $arrival($pin_name)
}

set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} continue
        lappend sinks $iterm
    }
}
if {[llength $sinks] == 0} {
    fail "no clock sinks found"
}

set legs [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] $clock_name] < 0} continue
    set insertion [late_arrival $pin_name]

    # Stages from the sink up: the first gate met and the root's output.
    set gate_arrival ""
    set root_arrival ""
    set levels 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set driver_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"
        incr levels
        if {[string match ICG* [[$driver_inst getMaster] getName]] && $gate_arrival eq ""} {
            set gate_arrival [late_arrival $driver_pin]
        }
        if {[string match ${clock_name}_root* [$driver_inst getName]]} {
            set root_arrival [late_arrival $driver_pin]
            set root_input [late_arrival "[$driver_inst getName]/A"]
        }
        set input [stage_input $driver_inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    # Memories are clocked early on purpose, so they are shown apart.
    if {[[$inst getMaster] isBlock]} {
        dict lappend legs memories [list $insertion $gate_arrival $root_arrival $levels]
        continue
    }
    set region [region_of $inst]
    dict lappend legs $region [list $insertion $gate_arrival $root_arrival $levels]
    dict lappend legs registers [list $insertion $gate_arrival $root_arrival $levels]
}

# REPORT
proc mean {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc show {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

set lines {}
lappend lines "clock $clock_name at $corner; arrivals are late (setup) arrivals in ps"
if {[info exists root_input]} {
    lappend lines [format "trunk: port to root input %.1f ps" $root_input]
}
lappend lines [format "%-14s %7s %9s %9s %9s %9s %10s %10s %7s" leg sinks mean_ps min_ps max_ps skew_ps root_out_ps gate_out_ps levels]
foreach region {corner_square west_leg south_leg registers memories} {
    if {![dict exists $legs $region]} continue
    set rows [dict get $legs $region]
    set insertions [lmap row $rows {lindex $row 0}]
    set gates [lsearch -all -inline -not -exact [lmap row $rows {lindex $row 1}] ""]
    set roots [lsearch -all -inline -not -exact [lmap row $rows {lindex $row 2}] ""]
    set levels [lmap row $rows {lindex $row 3}]
    set low [tcl::mathfunc::min {*}$insertions]
    set high [tcl::mathfunc::max {*}$insertions]
    lappend lines [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f %10s %10s %7.1f" $region [llength $rows] [mean $insertions] \
        $low $high [expr {$high - $low}] [show [mean $roots]] [show [mean $gates]] [mean $levels]]
}
if {$report_file ne ""} {
    set file [open $report_file w]
    puts $file [join $lines \n]
    close $file
}
puts [join $lines \n]
