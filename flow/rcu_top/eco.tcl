# TIMING ON THE ROUTED WIRES
# The estimates of placement and global routing read some long nets across the hub at half their
# extracted capacitance, and left single-strength gates driving them. The last repair therefore runs
# on the routed wires, extracted and scaled for each corner as at sign-off.
source flow/corner_spef.tcl

proc eco_read_extraction {name} {
    global flow kit
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $flow(build)/eco_$name.spef
    foreach corner {slow fast} {
        read_corner_spef $flow(build)/eco_$name.spef $corner $flow(build) -corner $corner
    }
    file delete $flow(build)/eco_$name.spef
    flow_report extracted_$name {
        report_worst_slack -max -digits 3
        report_tns -digits 3
        report_worst_slack -min -digits 3
        report_tns -min -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    }
}

eco_read_extraction before

# CELLS BEFORE THE REPAIR
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $flow(limit_margin) -cap_margin $flow(limit_margin)
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $flow(setup_margin)
detailed_placement

# WIRES OF THE CHANGED CELLS
# A new, resized or moved cell's nets lose their wires, so that the router draws them again.
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: [dict size $changed] nets of changed cells, $cleared wires cleared"
global_route -end_incremental -congestion_report_file $flow(reports)/eco_congestion.rpt

# FILL AND DETAILED ROUTE
filler_placement $kit(fill_cells)
global_connect
check_placement
detailed_route -output_drc $flow(reports)/eco_drc.rpt -verbose 1
flow_replace_decaps

# TIMING AFTER THE REPAIR
eco_read_extraction after
foreach side {max min} {
    if {[flow_worst_slack $side] < 0} {
        flow_fail "worst $side slack on the extracted wires after the repair is [flow_worst_slack $side] ns"
    }
}
