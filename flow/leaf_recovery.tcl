# CLOCK LEAF RECOVERY
# Environment: RECOVERY_DB, RECOVERY_SPEF, RECOVERY_DIR; optional
# RECOVERY_BUDGET_PS (the mean insertion delay that the registers of clk may
# gain at SS, 3.5 ps), RECOVERY_SETUP_GUARD (11.0 ps), RECOVERY_HOLD_MARGIN
# (2.0 ps).
#
# An SLVT leaf buffer of the clock tree draws about a fifth more internal
# power than its LVT twin, which has the same footprint and pins, so the swap
# leaves placement, wires and parasitics as they are. Leaves of registers that
# no clock gate covers switch at the full rate and are swapped first. A swap
# delays the clock of the leaf's registers by about 8 ps at SS, which moves
# their capture and launch alike: it stands only while every path through them
# keeps the setup guard and the hold margin, or loses nothing where it was
# short already. Leaves of port registers stay as they are, so that the
# port-register skew does not move, and the swaps stop when the registers'
# mean insertion has gained the budget.
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set budget [setting RECOVERY_BUDGET_PS 3.5]
set setup_guard [setting RECOVERY_SETUP_GUARD 11.0]
set hold_margin [setting RECOVERY_HOLD_MARGIN 2.0]
set out $::env(RECOVERY_DIR)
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
read_db $::env(RECOVERY_DB)
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RECOVERY_SPEF)
}
set ::clock_tree_built 1
source constraints/flow.sdc

proc summary {} {
    set result {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach check {max min} {
            lappend result [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
        }
    }
    return $result
}
lassign [summary] start_setup_ss start_hold_ss start_setup_ff start_hold_ff
puts [format "recovery: start, setup SS %.1f ps, setup FF %.1f, hold SS %.1f, hold FF %.1f" \
    $start_setup_ss $start_setup_ff $start_hold_ss $start_hold_ff]

# PORT REGISTERS
# As the port-register skew check finds them: a register that captures from
# an input port or launches to an output port, through any logic.
set port_registers [dict create]
foreach port [get_ports {s_chan_* m_rpt_* apb_* scan_in* scan_out*}] {
    set name [get_full_name $port]
    set arcs [expr {[string match scan_* $name] ? "all" : "enabled"}]
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -only_cells -trace_arcs $arcs]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat -only_cells -trace_arcs $arcs]
    }
    foreach cell $ends {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "recovery: [dict size $port_registers] port registers"

# LEAVES
# A leaf is an SLVT buffer of clk's tree whose output feeds only register
# clock pins. It is gated when a clock gate lies between it and the port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc gated {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set inst [driver_of [$input getNet]]
        if {$inst eq ""} {
            return 0
        }
    }
    error "the clock tree above [$inst getName] is deeper than 40 cells"
}

set clk_registers 0
# Spare flops have a tied clock pin and no clock.
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin is_register_clock] && [llength $clocks]
        && [get_full_name $clocks] eq "clk"} {
        incr clk_registers
    }
}
set leaves {}
set port_leaves 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_SL$} $master -> size]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
        if {[$load isBlock] || $pin eq "" || ![get_property $pin is_register_clock]
            || [string match ICG* [[$load getMaster] getName]]} {
            set leaf 0
            break
        }
        # The timer's names, not the database's, which escape brackets.
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            set leaf 0
            incr port_leaves
            break
        }
        lappend registers [$load getName]
    }
    if {!$leaf || [llength $registers] == 0} continue
    set clocks [get_property [get_pins [$inst getName]/Y] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    set lvt [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if {$lvt eq "NULL"} continue
    lappend leaves [list [gated $inst] [expr {-[[$inst getMaster] getWidth]}] [$inst getName] $registers]
}
# Ungated leaves first, the larger cells first among them.
set leaves [lsort -integer -index 0 [lsort -integer -index 1 $leaves]]
puts "recovery: [llength $leaves] leaves are candidates, $port_leaves leaves of port registers kept, $clk_registers registers on clk"

# SWAPS
proc pin_slacks {registers} {
    set setup 1e9
    set hold 1e9
    foreach register $registers {
        foreach pin [get_pins -of_objects [get_cells $register]] {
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
    }
    return [list $setup $hold]
}

set gained 0.0
set swapped 0
set swapped_gated 0
set refused 0
set report [open $out/leaf_recovery.tsv w]
puts $report "leaf\tgated\tfrom\tto\tregisters\tdelay_ps\tsetup_ps\thold_ps\tresult"
foreach leaf $leaves {
    lassign $leaf is_gated width name registers
    if {$gained >= $budget} break
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [regsub {_SL$} $from _L]
    set arrival_before [get_property [get_pins $name/Y] arrival_max_rise]
    lassign [pin_slacks $registers] setup_before hold_before
    replace_cell [get_cells $name] $to
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - $arrival_before}]
    lassign [pin_slacks $registers] setup_after hold_after
    set setup_floor [expr {min($setup_guard, $setup_before)}]
    set hold_floor [expr {min($hold_margin, $hold_before)}]
    set step [expr {$delay * [llength $registers] / double($clk_registers)}]
    if {$setup_after < $setup_floor || $hold_after < $hold_floor || $gained + $step > $budget} {
        replace_cell [get_cells $name] $from
        set result refused
        incr refused
    } else {
        set gained [expr {$gained + $step}]
        set result swapped
        incr swapped
        incr swapped_gated $is_gated
    }
    puts $report [join [list $name $is_gated $from $to [llength $registers] [format %.1f $delay] \
        [format %.1f $setup_after] [format %.1f $hold_after] $result] \t]
}
close $report

lassign [summary] setup_ss hold_ss setup_ff hold_ff
puts [format "recovery: %d leaves swapped to LVT (%d below clock gates), %d refused, mean insertion +%.2f ps" \
    $swapped $swapped_gated $refused $gained]
puts [format "recovery: end, setup SS %.1f ps, setup FF %.1f, hold SS %.1f, hold FF %.1f" \
    $setup_ss $setup_ff $hold_ss $hold_ff]
write_db $out/5_recovery.odb
write_def $out/5_recovery.def
