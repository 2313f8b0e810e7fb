# CORNER PARASITICS
# The kit's extraction rules are nominal only. Sign-off takes the slow corner's wires at 1.12 times
# the nominal capacitance and the fast corner's at 0.88, with the resistance unchanged, so every
# timing session of one corner reads a copy of the nominal SPEF with its capacitance unit scaled.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {source target corner} {
    global corner_capacitance

    set scale [dict get $corner_capacitance $corner]
    set input [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        close $input
        close $output
        file delete $target
        error "corner_spef: no *C_UNIT line in $source"
    }
    fcopy $input $output
    close $input
    close $output
    return $target
}

# Reads the corner's copy on the design, or under one instance with -path, and deletes it.
proc read_corner_spef {source corner work args} {
    set copy [corner_spef $source $work/[file rootname [file tail $source]]_$corner.spef $corner]
    read_spef {*}$args $copy
    file delete $copy
}
