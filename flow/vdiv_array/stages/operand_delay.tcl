# Hold delay of the operand inputs, at their pins
#
# The operand inputs' hold budget counts from the mean clock arrival of the top's flops, about 470 ps at SS, with
# 5% early and late derates on the whole tree, so each operand register missed hold by up to 105 ps at SS after the
# tree. Left to hold repair after the tree, 4,802 delay cells went in beside the operand register, where placement
# had already packed the spine foot, and global route overflowed by 8,269 at the foot's corners
# (runs/array-11-route.rst). The operand inputs have over 400 ps of setup to spare, so each one gets two HB4xp67
# delay cells (56 to 64 ps each at SS, 32 to 35 ps at FF, at their own load) between its pin and its loads before
# global placement, which then spreads them with the register. Hold repair after the tree adds only what is left.
set operand_delay_ports {^(iss_a|iss_b|iss_mask)\[[0-9]+\]$}
set operand_delay_cell HB4xp67
set operand_delay_depth 2

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster [kit_cell $operand_delay_cell LVT]]
if {$delay_master eq "NULL"} {
    error "operand delay: no cell [kit_cell $operand_delay_cell LVT]"
}
set delayed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp $operand_delay_ports $port]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} {
        error "operand delay: port $port drives no cell"
    }
    # Move the loads to a net of their own, then chain the delay cells from the port's net to it
    regsub -all {[][]} $port _ stem
    set stem operand_delay_[string trimright $stem _]
    set tail_net [odb::dbNet_create $block ${stem}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tail_net
    }
    set from $net
    for {set stage 0} {$stage < $operand_delay_depth} {incr stage} {
        set inst [odb::dbInst_create $block $delay_master ${stem}_$stage]
        [$inst findITerm A] connect $from
        if {$stage == $operand_delay_depth - 1} {
            [$inst findITerm Y] connect $tail_net
        } else {
            set from [odb::dbNet_create $block ${stem}_${stage}_net]
            [$inst findITerm Y] connect $from
        }
    }
    incr delayed
}
if {$delayed < 2 * 1024} {
    error "operand delay: $delayed operand ports found, fewer than the two 1,024-bit operands"
}
puts "operand delay: $operand_delay_depth x $operand_delay_cell on each of $delayed operand inputs"
