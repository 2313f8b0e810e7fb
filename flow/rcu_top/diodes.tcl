# DIODES AT THE PARTITIONS
# This replaces the common procedure for the top. The partition's abstract gives no gate area
# behind its inputs and no driver behind its outputs that the router can trust, so a wire of the
# top can break the antenna rule in the GDS while the router's own check passes. A diode goes on
# each input pin of the top, beside each input pin of every partition, and beside each gate of the
# top that a partition drives, all before global routing.
proc flow_diode_at {block master name net x y} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

proc flow_place_port_diodes {} {
    global kit

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $kit(diode)]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {6 * [$block getDbUnitsPerMicron]}]

    # Top's own inputs
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
        flow_diode_at $block $master port_diode_$ports [$bterm getNet] $x $y
        incr ports
    }

    # Partition pins and the gates that they drive
    set inputs 0
    set gates 0
    foreach partition [flow_macros] {
        if {[[$partition getMaster] getName] ne "rcu_gemv"} {
            continue
        }
        set box [$partition getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach term [$partition getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term isInputSignal]} {
                # Just outside the pin edge, past the halo, on the pin's height.
                lassign [$term getAvgXY] found pin_x pin_y
                if {!$found} {
                    flow_fail "partition pin [$partition getName]/[[$term getMTerm] getName] has no shape"
                }
                if {$pin_x > $centre} {
                    set x [expr {[$box xMax] + $reach}]
                } else {
                    set x [expr {[$box xMin] - $reach - $width}]
                }
                flow_diode_at $block $master partition_diode_$inputs $net $x $pin_y
                incr inputs
            } elseif {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    lassign [$inst getLocation] x y
                    flow_diode_at $block $master gate_diode_$gates $net $x $y
                    incr gates
                }
            }
        }
    }
    puts "diodes: $ports top inputs, $inputs partition inputs, $gates gates behind partition outputs"
    return [expr {$ports + $inputs + $gates}]
}
