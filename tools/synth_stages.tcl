# Arguments: stage folder, then those of synth.tcl.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

# The netlist is the one that synth.tcl gives; -stages only keeps the inner
# stages that guide the equivalence checker.
rename synthesize plain_synthesize
proc synthesize {args} {
    plain_synthesize {*}$args -stages $::stages
}

source [file join [file dirname [info script]] synth.tcl]
