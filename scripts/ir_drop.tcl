# Static IR drop of one level

set corner $::env(IR_CORNER)
source $::env(FLOW_DIR)/lib/kit.tcl
source $platform_dir/liberty_suppressions.tcl

# Views and database
foreach vt {LVT SLVT RVT} {
    foreach file [kit_liberty $corner $vt] {
        read_liberty $file
    }
}
if {$::env(IR_TILE_LIB) ne ""} {
    read_liberty $::env(IR_TILE_LIB)
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
puts "ir: [$block getName] from $::env(IR_DB) at $corner"

# Constraints and wires
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    puts "ir: parasitics from $::env(IR_SPEF)"
} else {
    estimate_parasitics -placement
    puts "ir: parasitics estimated from placement"
}

# Give M8 and M9 the extraction rules' resistance, since the platform leaves them at zero
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Give every net the same switching activity
# Activity propagated from the inputs compounds through the recurrence's carry-save XOR trees and gave the
# tile nine times the power of a flat rate, so a flat rate on every net stands in for a workload.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set test_ports [get_ports -quiet {scan_en* test_mode*}]
if {[llength $test_ports]} {
    set_power_activity -input_ports $test_ports -activity 0
}
report_power -digits 6 > $::env(IR_OUT)/power.txt
puts "ir: activity $::env(IR_ACTIVITY) on every net, power report $::env(IR_OUT)/power.txt"

# Hardened blocks draw the power of their own run, spread over their supply pins
set block_power $::env(IR_BLOCK_POWER_W)
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $block_power
        incr blocks
    }
}
puts [format "ir: %d hardened blocks at %.6f W each" $blocks $block_power]

# Feed points: the level's own supply pins, or sources on the top layer on a square grid
proc source_file {net offset volts} {
    global block
    set pitch $::env(IR_SOURCE_PITCH)
    set size $::env(IR_SOURCE_SIZE)
    set die [$block getDieArea]
    set path $::env(IR_OUT)/$net.vsrc
    set handle [open $path w]
    set count 0
    for {set x $offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
            puts $handle [format "%.3f,%.3f,%.3f,%s" $x $y $size $volts]
            incr count
        }
    }
    close $handle
    puts "ir: $net fed at $count points, $pitch um apart from ($offset, $offset), [format %g $size] um square"
    return $path
}

# Solve each supply, with VSS fed half a pitch away from VDD as alternating bumps would be
foreach net {VDD VSS} {
    set arguments [list -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv]
    if {$::env(IR_SOURCE_PITCH) ne ""} {
        set offset [expr {$net eq "VDD" ? $::env(IR_SOURCE_PITCH) / 2.0 : $::env(IR_SOURCE_PITCH)}]
        set volts [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0}]
        lappend arguments -vsrc [source_file $net $offset $volts]
    } else {
        puts "ir: $net fed at its pins"
    }
    puts "ir: solving $net"
    if {[catch {analyze_power_grid {*}$arguments} message]} {
        puts "ir: $net not solved: $message"
        set failed 1
    }
}
if {[info exists failed]} {
    exit 1
}
