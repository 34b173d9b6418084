# Nets without wire in the routed top: each must join two tiles' chain pins by abutment
#
# The tiles of a column chain mode, kill, scan and the test controls through matched north and south pins that
# touch, so those nets have no wire and no extracted parasitics. This check stands in for sign-off's parasitics
# check on them: it passes when every signal net of the routed database that has loads and no wire is such a pair
# of touching tile pins, and fails on any other net without wire, on a database with no routed wire at all, or
# when it finds no abutted net.
#
#   ABUT_DB   routed database (the top's 6_final.odb)
#   ABUT_LEFS the kit's technology LEF, its cell LEFs and the tile's abstract, in that order

foreach lef $::env(ABUT_LEFS) {
    read_lef $lef
}
read_db $::env(ABUT_DB)
set block [ord::get_db_block]

set routed 0
set abutted {}
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
        continue
    }
    # Two pins of two blocks, touching along an edge
    set ok 0
    if {[llength $iterms] == 2 && [llength $bterms] == 0} {
        lassign $iterms first second
        set first_inst [$first getInst]
        set second_inst [$second getInst]
        if {[[$first_inst getMaster] isBlock] && [[$second_inst getMaster] isBlock] && $first_inst ne $second_inst} {
            set a [$first getBBox]
            set b [$second getBBox]
            set meet_y [expr {[$a yMax] == [$b yMin] || [$b yMax] == [$a yMin]}]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            if {$meet_y && $overlap_x > 0} {
                set ok 1
            }
        }
    }
    if {$ok} {
        lappend abutted [$net getName]
    } else {
        lappend bare [$net getName]
    }
}

set failed 0
if {$routed == 0} {
    puts "abutment: FAIL, the database has no routed signal net"
    set failed 1
}
if {[llength $abutted] == 0} {
    puts "abutment: FAIL, no net joins two blocks by abutment"
    set failed 1
}
if {[llength $bare]} {
    puts "abutment: FAIL, [llength $bare] nets without wire are not joined by abutment: [lrange $bare 0 9]"
    set failed 1
}
puts "abutment: $routed routed signal nets, [llength $abutted] joined by abutment, [llength $bare] other nets without wire"
if {$failed} {
    exit 1
}
puts "abutment: PASS"
