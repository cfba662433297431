# Environment: SKEW_DEF, SKEW_CORNER (SS or FF), SKEW_REPORT; optional
# SKEW_SPEF, SKEW_SDC, SKEW_LIMIT_PS, SKEW_LIMIT_PCT, SKEW_IDEAL.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "SKEW FAIL: $message"
    exit 1
}

set def [setting SKEW_DEF ""]
set corner [setting SKEW_CORNER SS]
set report_file [setting SKEW_REPORT ""]
set spef [setting SKEW_SPEF ""]
set sdc [setting SKEW_SDC constraints/func.sdc]
set limit_ps [setting SKEW_LIMIT_PS 30.0]
set limit_pct [setting SKEW_LIMIT_PCT 5.0]
set ideal [setting SKEW_IDEAL 0]
foreach file [list $def $sdc] {
    if {$file eq "" || ![file isfile $file]} {
        fail "input '$file' is missing"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    fail "parasitics '$spef' are missing"
}
if {![dict exists {SS 1 FF 1} $corner]} {
    fail "corner '$corner' is neither SS nor FF"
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
# The releases are the platform's own, since some groups have two.
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
# The memories have typical views only, which serve at both corners.
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# DESIGN
read_def $def
if {!$ideal} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# PORT REGISTERS
# A register is on a port path if it captures from an input port or launches
# to an output port, through any logic.
proc clock_pin {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex $pins 0]
}

# Scan ports count too, traced past the scan enable's case analysis, since
# they carry budgets in the functional mode as well.
set registers [dict create]
foreach port [get_ports {s_chan_* m_rpt_* apb_* scan_in* scan_out*}] {
    set name [get_full_name $port]
    set arcs [expr {[string match scan_* $name] ? "all" : "enabled"}]
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -only_cells -trace_arcs $arcs]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat -only_cells -trace_arcs $arcs]
    }
    foreach cell $ends {
        set pin [clock_pin $cell]
        if {$pin ne ""} {
            dict lappend registers [get_full_name $pin] $name
        }
    }
}

# SPARE FLOPS
# Their clock and inputs are tied and their outputs open, so none is on a
# port path; one that were found there would still be dropped.
set spare_flops 0
set untied_spares 0
foreach cell [get_cells -quiet spare_*] {
    set pin [clock_pin $cell]
    if {$pin eq ""} {
        continue
    }
    incr spare_flops
    set tied 0
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set tied [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]
        }
    }
    if {!$tied} {
        incr untied_spares
    }
    dict unset registers [get_full_name $pin]
}
if {$untied_spares} {
    set spare_line "spare flops: $spare_flops, $untied_spares without a tied clock, not counted"
} else {
    set spare_line "spare flops: $spare_flops, tied clock, not counted"
}
if {[dict size $registers] == 0} {
    fail "no port registers found"
}

# ARRIVALS
# Late and early arrivals are held apart, each against its own mean, so the
# derates do not count as skew.
set rows {}
set by_clock [dict create]
dict for {pin ports} $registers {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1} {
        fail "$pin is clocked by '[get_full_name $clocks]'"
    }
    set clock [get_full_name [lindex $clocks 0]]
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "$pin has no clock arrival"
    }
    lappend rows [list $clock $pin $late $early [lsort -unique $ports]]
    dict lappend by_clock [list $clock late] $late
    dict lappend by_clock [list $clock early] $early
}

set failures 0
set lines {}
lappend lines [format "%-5s %-2s %-5s %9s %9s %9s %9s %9s %9s  %s" clock "" edge registers mean_ps min_ps max_ps spread_ps limit_ps result]
foreach key [lsort [dict keys $by_clock]] {
    lassign $key clock kind
    set arrivals [dict get $by_clock $key]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {min($limit_ps, $limit_pct / 100.0 * $period)}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set result pass
    if {$spread > $limit} {
        set result FAIL
        incr failures
    }
    lappend lines [format "%-5s %-2s %-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner $kind [llength $arrivals] $mean $low $high $spread $limit $result]
    dict set means $key $mean
    dict set limits $clock $limit
}

# REPORT
set detail {}
lappend detail [format "%-5s %9s %9s %9s  %s" clock late_ps early_ps from_mean "pin (ports)"]
foreach row [lsort -index 2 -real -decreasing $rows] {
    lassign $row clock pin late early ports
    set late_offset [expr {$late - [dict get $means [list $clock late]]}]
    set early_offset [expr {$early - [dict get $means [list $clock early]]}]
    set offset [expr {abs($late_offset) > abs($early_offset) ? $late_offset : $early_offset}]
    set mark [expr {abs($offset) > [dict get $limits $clock] ? " over" : ""}]
    lappend detail [format "%-5s %9.1f %9.1f %9.1f  %s (%s)%s" $clock $late $early $offset $pin [join $ports " "] $mark]
}
if {$report_file ne ""} {
    set file [open $report_file w]
    puts $file [join $lines \n]
    puts $file $spare_line
    puts $file ""
    puts $file [join $detail \n]
    close $file
}
puts [join $lines \n]
puts $spare_line
if {$ideal} {
    puts "note: clocks are ideal, so the spread shows no tree"
}
if {$failures} {
    fail "$failures arrival sets at $corner spread beyond the limit"
}
puts "SKEW PASS: [dict size $registers] port registers at $corner"
