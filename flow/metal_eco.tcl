set_thread_count 4

# LIBRARIES
# The global router follows the changed nets through the timer's netlist, so
# the cells' views are read even though nothing here is timed.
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
# The finished database of the base, fill included. Every cell keeps its
# master and place: a change only moves pins between nets and routes again.
read_db $::env(METAL_ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] route.tcl]

# SPARE KINDS
set kind_of_master {}
set kind_family {}
set group_file [open $::env(SPARE_GROUP_FILE)]
foreach line [split [read $group_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign $line kind master count
    dict set kind_of_master $master $kind
    regexp {^([A-Z0-9]+?)x} $master -> family
    if {![dict exists $kind_family $family]} {
        dict set kind_family $family $kind
    }
}
close $group_file

proc kind_of {master} {
    if {[dict exists $::kind_of_master $master]} {
        return [dict get $::kind_of_master $master]
    }
    if {[regexp {^([A-Z0-9]+?)x} $master -> family] && [dict exists $::kind_family $family]} {
        return [dict get $::kind_family $family]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc tie_net {net} {
    expr {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]}
}

# FREE SPARES
# A free spare is any cell of a spare kind whose inputs all hang on a spare
# group's tie net and whose outputs drive nothing: the planned spares and the
# cells that an earlier change freed.
set free {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_tie $name]} {
        lappend ties $inst
        continue
    }
    set kind [kind_of [[$inst getMaster] getName]]
    if {$kind eq ""} continue
    set inputs [signal_iterms $inst INPUT]
    set tied [expr {[llength $inputs] > 0 || [string match tie* $kind]}]
    foreach iterm $inputs {
        if {![tie_net [$iterm getNet]]} { set tied 0 }
    }
    if {!$tied} continue
    set open 1
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set open 0 }
    }
    if {$open && ([string match spare_* $name] || [string match tie* $kind] == 0)} {
        dict lappend free $kind $inst
    }
}
puts "metal eco: [llength [join [dict values $free]]] free spares of [dict size $free] kinds"

# The global router takes its snapshot before the first edit, so that it
# finds every changed net at the end.
global_route -start_incremental

# EDITS
set touched {}
set record {}
set used {}
set unstitched {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        $net setDoNotTouch 0
    }
}

proc take_spare {kind x y {named ""}} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
        error "metal eco: no free spare of kind $kind"
    }
    set best ""
    foreach inst [dict get $::free $kind] {
        if {$named ne "" && [$inst getName] ne $named} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal eco: $named is no free spare of kind $kind"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    $best setDoNotTouch 0
    foreach iterm [signal_iterms $best INPUT] {
        touch [$iterm getNet]
        $iterm disconnect
    }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}

proc tie_off {inst {nearest ""}} {
    lassign [centre $inst] x y
    foreach tie [expr {$nearest eq "" ? $::ties : {}}] {
        lassign [centre $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $tie
            set nearest_distance $distance
        }
    }
    set low [[$nearest findITerm L] getNet]
    touch $low
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        touch [$iterm getNet]
        $iterm disconnect
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $low
        }
    }
    $inst setDoNotTouch 1
}

proc pin_of {text} {
    set split [string last / $text]
    set inst [$::block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "metal eco: no cell for $text" }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "metal eco: no pin $text" }
    return $iterm
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}

# A new gate takes the nearest free spare of its kind to the pins that its
# nets already reach.
proc add_gate {name kind connections {near {}} {named ""}} {
    if {$near eq "" && $named ne ""} {
        set near {0 0}
    } elseif {$near eq ""} {
        set sx 0
        set sy 0
        set count 0
        foreach {pin net} $connections {
            foreach iterm [$net getITerms] {
                lassign [centre [$iterm getInst]] x y
                incr sx $x
                incr sy $y
                incr count
            }
        }
        if {$count == 0} { error "metal eco: gate $name reaches no placed pin" }
        set near [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    lassign [take_spare $kind {*}$near $named] spare distance
    dict set ::used [$spare getName] [list $kind $name]
    foreach {pin net} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "metal eco: [[$spare getMaster] getName] has no pin $pin" }
        touch $net
        $iterm connect $net
    }
    return [list $spare $distance]
}

proc cut {net iterm} {
    if {[$iterm getNet] ne $net} {
        error "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$net getName]"
    }
    touch $net
    $iterm disconnect
}

proc connect_pin {net iterm} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Gate and register lines: PIN=NET pairs, and at=SPARE for a named spare.
proc gate_words {words} {
    set connections {}
    set named ""
    foreach pair $words {
        lassign [split $pair =] pin net
        if {$pin eq "at"} {
            set named $net
        } else {
            lappend connections $pin [find_net $net]
        }
    }
    list $connections $named
}

# SCAN CHAINS
# The chain description of the base, which scan edits rewrite for the copy.
# Names stay as the database spells them, brackets escaped.
set chains {}
set chain_header {}
if {[info exists ::env(METAL_ECO_CHAINS)]} {
    set chain_file [open $::env(METAL_ECO_CHAINS)]
    foreach line [split [read $chain_file] \n] {
        if {[string match "chain *" $line]} {
            lappend chains [list [lrange $line 1 4] {}]
        } elseif {[string match "  *" $line]} {
            set last [lindex $chains end]
            lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
        } elseif {$line ne ""} {
            lappend chain_header $line
        }
    }
    close $chain_file
}

# CELL goes into the chain of FLOP right after it: it takes the scan input
# that FLOP's successor had and drives that successor's SI from its own QN,
# or from VIA, a net that a buffer drives from that QN, and it shares the
# successor's scan enable.
proc stitch {cell flop {via ""}} {
    set index -1
    foreach chain $::chains {
        incr index
        set position [lsearch -exact [lindex $chain 1] $flop]
        if {$position >= 0} break
    }
    if {$position < 0} { error "metal eco: $flop is on no chain" }
    set flops [lindex $::chains $index 1]
    if {$position == [llength $flops] - 1} { error "metal eco: $flop ends its chain" }
    set next [lindex $flops [expr {$position + 1}]]
    set cell_inst [$::block findInst $cell]
    set next_inst [$::block findInst $next]
    if {$cell_inst eq "NULL" || $next_inst eq "NULL"} { error "metal eco: no cell $cell or $next" }
    set output [[$cell_inst findITerm QN] getNet]
    if {$output eq "NULL"} { error "metal eco: $cell/QN drives no net yet" }
    set next_si [$next_inst findITerm SI]
    set chain_net [$next_si getNet]
    connect_pin $chain_net [$cell_inst findITerm SI]
    connect_pin [[$next_inst findITerm SE] getNet] [$cell_inst findITerm SE]
    if {$via ne ""} {
        set output [find_net $via]
    }
    connect_pin $output $next_si
    lset ::chains $index 1 [linsert $flops [expr {$position + 1}] $cell]
    dict unset ::unstitched $cell
    lappend ::record "scan $cell chain [lindex $::chains $index 0 0] after $flop before $next"
}

# CELL leaves its chain: its successor takes the scan input that CELL had.
# The cell must join a chain again later in the change.
proc unstitch {cell} {
    set index -1
    foreach chain $::chains {
        incr index
        set position [lsearch -exact [lindex $chain 1] $cell]
        if {$position >= 0} break
    }
    if {$position < 0} { error "metal eco: $cell is on no chain" }
    set flops [lindex $::chains $index 1]
    if {$position == 0 || $position == [llength $flops] - 1} { error "metal eco: $cell ends its chain" }
    set next [lindex $flops [expr {$position + 1}]]
    set cell_inst [$::block findInst $cell]
    set next_inst [$::block findInst $next]
    connect_pin [[$cell_inst findITerm SI] getNet] [$next_inst findITerm SI]
    lset ::chains $index 1 [lreplace $flops $position $position]
    dict set ::unstitched $cell 1
    lappend ::record "unscan $cell chain [lindex $::chains $index 0 0] before $next"
}

# CHANGE
# One edit a line:
#   gate NAME KIND PIN=NET ...   a new gate on the nearest free spare of KIND
#   cut NET CELL/PIN             the pin leaves the net
#   move CELL                    the cell's function and name go to the
#                                nearest free spare of its kind, and the cell
#                                is tied and becomes that spare
#   buffer NET [CELL/PIN ...]    a spare buffer on the net, driving the named
#                                loads or every load (buf_x2 unless at= names
#                                a spare of another kind)
#   net NAME                     a new net, for the outputs of new gates
#   register NAME PIN=NET ...    a new register on a spare flop, which takes
#                                its name
#   connect NET CELL/PIN         the pin leaves its net and joins NET
#   scan CELL after FLOP [via NET]  CELL joins FLOP's chain right after it
#   unscan CELL                  CELL leaves its chain, to join it elsewhere
# A gate or register line may name its spare with at=SPARE.
set change_file [open $::env(METAL_ECO_CHANGE)]
set edits 0
# A line that ends in a backslash goes on in the next one.
foreach line [split [regsub -all {\\\n} [read $change_file] " "] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            lassign $words - name kind
            lassign [gate_words [lrange $words 3 end]] connections named
            lassign [add_gate $name $kind $connections {} $named] spare distance
        }
        register {
            set name [lindex $words 1]
            if {[$block findInst $name] ne "NULL"} { error "metal eco: a cell named $name exists" }
            lassign [gate_words [lrange $words 2 end]] connections named
            lassign [add_gate $name flop $connections {} $named] spare distance
            set spare_name [$spare getName]
            $spare rename $name
            dict set used $spare_name [list flop $name register]
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "metal eco: net $name exists" }
            touch [odb::dbNet_create $block $name]
        }
        connect {
            connect_pin [find_net [lindex $words 1]] [pin_of [lindex $words 2]]
        }
        scan {
            if {[lindex $words 2] ne "after" || !([llength $words] == 4
                    || ([llength $words] == 6 && [lindex $words 4] eq "via"))} {
                error "metal eco: bad scan edit '$line'"
            }
            if {![llength $chains]} { error "metal eco: scan edit without METAL_ECO_CHAINS" }
            stitch [lindex $words 1] [lindex $words 3] [lindex $words 5]
        }
        unscan {
            if {[llength $words] != 2} { error "metal eco: bad unscan edit '$line'" }
            if {![llength $chains]} { error "metal eco: unscan edit without METAL_ECO_CHAINS" }
            unstitch [lindex $words 1]
        }
        cut {
            cut [find_net [lindex $words 1]] [pin_of [lindex $words 2]]
        }
        move {
            set cell [$block findInst [lindex $words 1]]
            if {$cell eq "NULL"} { error "metal eco: no cell [lindex $words 1]" }
            set kind [kind_of [[$cell getMaster] getName]]
            if {$kind eq ""} { error "metal eco: [$cell getName] is of no spare kind" }
            set connections {}
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                lappend connections [[$iterm getMTerm] getName] $net
                cut $net $iterm
            }
            lassign [add_gate [$cell getName] $kind $connections [centre $cell]] spare distance

            # The freed cell hangs on the tie of the spare's group, and the two
            # trade names and status, so that the function keeps its names
            # (registers above all, which the equivalence checks pair by name
            # and the scan chains list) and the freed cell stands as the spare
            # of that name.
            regexp {^spare_(g[0-9]+)_} [$spare getName] -> group
            tie_off $cell [$block findInst spare_${group}_tie]
            set cell_name [$cell getName]
            set spare_name [$spare getName]
            set cell_status [$cell getPlacementStatus]
            $cell setDoNotTouch 0
            $cell rename metal_eco_swap
            $spare rename $cell_name
            $cell rename $spare_name
            $spare setPlacementStatus $cell_status
            $cell setPlacementStatus FIRM
            $cell setDoNotTouch 1
            dict unset used $spare_name
            lappend record [format "# moved %s (%s) %.2f um to the sites of %s, whose name the freed cell takes" \
                $cell_name $kind $distance $spare_name]
        }
        buffer {
            set net [find_net [lindex $words 1]]
            set named ""
            set loads {}
            foreach text [lrange $words 2 end] {
                if {[string match at=* $text]} {
                    set named [string range $text 3 end]
                } else {
                    lappend loads [pin_of $text]
                }
            }
            if {![llength $loads]} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { lappend loads $iterm }
                }
            }
            set kind buf_x2
            if {$named ne ""} {
                set spare [$block findInst $named]
                if {$spare eq "NULL"} { error "metal eco: no spare $named" }
                set kind [kind_of [[$spare getMaster] getName]]
            }

            # A buffer in a clock net drives a clock net of its own.
            set buffered_name eco_buffered_[$net getName]
            for {set copy 1} {[$block findNet $buffered_name] ne "NULL"} {incr copy} {
                set buffered_name eco_buffered_[$net getName]_$copy
            }
            set buffered [odb::dbNet_create $block $buffered_name]
            $buffered setSigType [$net getSigType]
            foreach iterm $loads {
                set inst [$iterm getInst]
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                cut $net $iterm
                $iterm connect $buffered
                $inst setDoNotTouch $held
            }
            lassign [add_gate "buffer on [$net getName]" $kind [list A $net Y $buffered] {} $named] spare distance
            touch $buffered
        }
        default {
            error "metal eco: unknown edit '$line'"
        }
    }
    incr edits
}
close $change_file
if {[dict size $unstitched]} {
    error "metal eco: [join [dict keys $unstitched]] left on no chain"
}

foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
}
puts "metal eco: $edits edits, [dict size $touched] nets touched"

# ROUTING
# Only the touched nets lose their wires; the router reroutes them and keeps
# the rest where it can.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set out $::env(METAL_ECO_DIR)
detailed_route -output_drc $out/metal_eco_drc.rpt -verbose 1 {*}[expr {[info exists ::env(METAL_ECO_ROUTE_ARGS)] ? $::env(METAL_ECO_ROUTE_ARGS) : ""}]
set violations 0
if {[file exists $out/metal_eco_drc.rpt]} {
    set drc_file [open $out/metal_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc_file]]
    close $drc_file
}
set antenna_violations [check_antennas -report_file $out/metal_eco_antennas.log]
global_connect

# RECORD
# Each spare that a new gate, buffer or register took, with its pins as wired.
set file [open $out/change_record.txt w]
puts $file "# change [file tail $::env(METAL_ECO_CHANGE)], $edits edits"
foreach line $record {
    puts $file $line
}
foreach spare_name [lsort [dict keys $used]] {
    lassign [dict get $used $spare_name] kind name role
    set inst [$block findInst [expr {$role eq "register" ? $name : $spare_name}]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    if {$role eq "register"} {
        puts $file "used $spare_name $kind as $name: [join $pins]"
    } else {
        puts $file "used $spare_name $kind for $name: [join $pins]"
    }
}
foreach name [lsort [dict keys $touched]] {
    puts $file "net $name"
}
close $file
if {[info exists ::env(METAL_ECO_CHAINS_OUT)] && [llength $chains]} {
    set file [open $::env(METAL_ECO_CHAINS_OUT) w]
    foreach line $chain_header {
        puts $file $line
    }
    foreach chain $chains {
        lassign $chain fields flops
        puts $file "chain [join $fields] [llength $flops]"
        foreach flop $flops {
            puts $file "  $flop"
        }
    }
    close $file
}
puts "metal eco: $violations router violations, $antenna_violations antenna violations"
write_db $::env(METAL_ECO_OUT)
