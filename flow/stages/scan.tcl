source flow/common.tcl
flow_open scan

# SCAN FLIP-FLOPS
# Each flip-flop is replaced by its scan twin through the database, ahead of the grid, because the
# tool's own replacement fails once a grid is built. Until the chains are stitched after the first
# placement, every scan input reads the flip-flop's own output, so the netlist stays whole.
set block [ord::get_db_block]
set enable [[$block findBTerm $flow(scan_enable)] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kit(scan_twins) [$master getName]]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $kit(scan_twins) [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend connections [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_q]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm $kit(scan_data_pin)] connect $output
    [$scan findITerm $kit(scan_enable_pin)] connect $enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped"
if {!$swapped} {
    flow_fail "no flip-flop was swapped"
}

# CHECKS
flow_check_constraints
flow_report area report_design_area

flow_save 3_scan
