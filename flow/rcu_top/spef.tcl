# PARASITICS OF THE TOP
# The top writes no hand-off views of its own, so its parasitics are extracted here for flat timing
# and the hand-off.
source $env(FLOW_KIT)/kit.tcl
source flow/rcu_top/setup.tcl
foreach library $kit(libs,slow) {
    read_liberty $library
}
read_db $env(SPEF_DB)

# CUT RESISTANCE
# The database keeps the cut resistance that the wire model last set. Extraction reads the
# technology LEF's own figures, since on a long hop of chain 10 a tenth of them read the scan port
# 235 ps kinder in the hand-off views than sign-off.
set lef [open $kit(tech_lef)]
set layer ""
set cuts 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "spef: $layer at $ohms ohms a cut"
        incr cuts
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef
if {!$cuts} {
    error "spef: no cut layer resistance in $kit(tech_lef)"
}

extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $env(SPEF_OUT)
