# Scan flops

# Replace every DFFHQN flop by the SDFH flop of its drive, with the same name and connections, and feed its
# scan enable from a buffer on the block's scan enable port, so that the port's pass-through and clock gates stay
# apart from the flops' enable tree. Scan inputs and the enable tree are made after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "scan: no port $scan_enable_port"
}
# The root drives the trunk to the 48 group buffers across the tile. A BUFx4 there gave 0.331 ns of slew at the
# far group buffers on the extracted wires, against the 0.32 ns limit, while global route's estimate read it inside.
set enable_root [odb::dbInst_create $block [$db findMaster [kit_cell BUFx12f LVT]] scan_enable_root]
set enable_net [odb::dbNet_create $block scan_enable]
[$enable_root findITerm A] connect [$enable_port getNet]
[$enable_root findITerm Y] connect $enable_net

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        error "scan: flop [$inst getName] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops replaced by SDFH"
