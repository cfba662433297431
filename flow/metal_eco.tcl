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

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        $net setDoNotTouch 0
    }
}

proc take_spare {kind x y} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
        error "metal eco: no free spare of kind $kind"
    }
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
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
proc add_gate {name kind connections {near {}}} {
    if {$near eq ""} {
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
    lassign [take_spare $kind {*}$near] spare distance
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

# CHANGE
# One edit a line:
#   gate NAME KIND PIN=NET ...   a new gate on the nearest free spare of KIND
#   cut NET CELL/PIN             the pin leaves the net
#   move CELL                    the cell's function and name go to the
#                                nearest free spare of its kind, and the cell
#                                is tied and becomes that spare
#   buffer NET [CELL/PIN ...]    a spare buffer on the net, driving the named
#                                loads or every load
set change_file [open $::env(METAL_ECO_CHANGE)]
set edits 0
foreach line [split [read $change_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            lassign $words - name kind
            set connections {}
            foreach pair [lrange $words 3 end] {
                lassign [split $pair =] pin net
                lappend connections $pin [find_net $net]
            }
            lassign [add_gate $name $kind $connections] spare distance
            lappend record [format "used %s %s for %s, %.2f um away" [$spare getName] $kind $name $distance]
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
            lappend record [format "# moved %s (%s) %.2f um to the sites of %s, whose name the freed cell takes" \
                $cell_name $kind $distance $spare_name]
        }
        buffer {
            set net [find_net [lindex $words 1]]
            set loads [lmap text [lrange $words 2 end] { pin_of $text }]
            if {![llength $loads]} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { lappend loads $iterm }
                }
            }
            set buffered [odb::dbNet_create $block eco_buffered_[$net getName]]
            foreach iterm $loads {
                cut $net $iterm
                $iterm connect $buffered
            }
            lassign [add_gate "buffer on [$net getName]" buf_x2 [list A $net Y $buffered]] spare distance
            lappend record [format "used %s buf_x2 for a buffer on %s, %.2f um away" [$spare getName] [$net getName] $distance]
            touch $buffered
        }
        default {
            error "metal eco: unknown edit '$line'"
        }
    }
    incr edits
}
close $change_file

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
set file [open $out/change_record.txt w]
puts $file "# change [file tail $::env(METAL_ECO_CHANGE)], $edits edits"
foreach line $record {
    puts $file $line
}
foreach name [lsort [dict keys $touched]] {
    puts $file "net $name"
}
close $file
puts "metal eco: $violations router violations, $antenna_violations antenna violations"
write_db $::env(METAL_ECO_OUT)
