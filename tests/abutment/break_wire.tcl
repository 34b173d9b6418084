# Bad input for scripts/abutted_nets.tcl: the routed top with the wire of one ordinary routed net removed
#
#   ABUT_DB, ABUT_LEFS as for the check; BREAK_OUT the database to write

foreach lef $::env(ABUT_LEFS) {
    read_lef $lef
}
read_db $::env(ABUT_DB)
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
    puts "break: removing the wire of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
}
write_db $::env(BREAK_OUT)
