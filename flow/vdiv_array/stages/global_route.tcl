# Top global route stage

source $::env(BLOCK_DIR)/stages/backend.tcl
set ::clock_tree_built 1
load_top_corners 4_cts

# Take the tree builder's rule off every clock net
# Global route gave up the rule on one congested clock net in the south band at a time, and began its congestion
# iterations again after each.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "route: rule taken off $ruled clock nets"

# Route globally from M2 to M7, clocks on the upper layers only; M8 and M9 carry the supply only
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
# With GRT_CORNER_ADJUST=1, M3 and M4 keep 40% of their room at the spine's foot beside the south tile of each column:
# from the tile's spine edge 2 um into the spine and from the channel under the tile to 2 um above its south edge.
# The eighth and ninth tops ended with their last markers there, M3 shorts on the first tracks outside
# tile 0's south-east corner among the nets that climb from the south band past the tile's first east-edge pins (M4
# at 26.03 to 26.99 um); the repeater ECO's markers lay at that corner and at the east column's south-west corner
# (runs/array-24-mended-top.rst). The global route counts that room as a whole cell and sends more nets through it
# than the pin access leaves tracks for. On the ninth top's clock tree this raised M4's room over the whole die in the
# global route's count (1,289,334 against 1,027,384) and left setup at -61.0 ps at SS, so it stays off
# (runs/array-25-ninth-top.rst).
if {[info exists ::env(GRT_CORNER_ADJUST)] && $::env(GRT_CORNER_ADJUST) eq "1"} {
    set block [ord::get_db_block]
    foreach index [list 0 $tiles_per_column] {
        set inst [$block findInst "g_tile\\\[$index\\\].u_tile"]
        if {$inst eq "NULL"} {
            set inst [$block findInst "g_tile\[$index\].u_tile"]
        }
        if {$inst eq "NULL"} {
            error "route: no tile $index for the spine foot's adjustment"
        }
        set box [$inst getBBox]
        set y0 [expr {[ord::dbu_to_microns [$box yMin]] - 1.08}]
        set y1 [expr {[ord::dbu_to_microns [$box yMin]] + 2.0}]
        if {$index == 0} {
            set x0 [ord::dbu_to_microns [$box xMax]]
            set x1 [expr {$x0 + 2.0}]
        } else {
            set x1 [ord::dbu_to_microns [$box xMin]]
            set x0 [expr {$x1 - 2.0}]
        }
        foreach layer {M3 M4} {
            set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 0.6
        }
        puts [format "route: M3 and M4 at 40%% in %.2f %.2f %.2f %.2f um, the spine foot beside tile %d" \
            $x0 $y0 $x1 $y1 $index]
    }
}
# Stop the congestion iterations after 5 and leave what overflows to the detailed router
# With the hold buffers of the operand inputs in the south band, 20 extra iterations took 25 minutes without
# converging, and then the router took the tree's rule off a clock net and began 20 more.
# Every call routes the most critical tenth of the nets first and weighs each layer's resistance, and the incremental
# calls keep the 5 iterations: a call without -resistance_aware routes without it. From the fourth top's tree, the
# first route read setup -9.3 ps at SS and skew 59.0 ps, against -131.2 ps and 119.1 ps without the two options;
# the long hops of the third top's reset and counter paths ran on M2 to M4.
tee -file $out/reports/5_1_grt_congestion.txt [list global_route -congestion_iterations 5 -allow_congestion \
    -critical_nets_percentage 10 -resistance_aware -congestion_report_file $out/reports/5_1_grt_overflow.rpt -verbose]
estimate_parasitics -global_routing
puts [join [concat [corner_slacks $corners] [clock_balance_lines]] "\n"]

# Mean SS arrival at the flops of the ungated registers' tree and at the other flops of the core clock, in ps
proc register_tree_gap {} {
    global tile_master
    set registers {}
    set others {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
        if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne "clk"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]]} {
            lappend registers $arrival
        } else {
            lappend others $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [tcl::mathop::+ {*}$others] / [llength $others]}]
}

# Delay buffers that the tree builder put ahead of the ungated registers' tree, nearest that tree first
proc register_tree_delay_buffers {} {
    set block [ord::get_db_block]
    set head [$block findInst clkbuf_regs_0_clk]
    if {$head eq "NULL"} {
        error "route: no head clkbuf_regs_0_clk of the ungated registers' tree"
    }
    set chain {}
    while 1 {
        set driver ""
        foreach iterm [[[$head findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        lappend chain $driver
        set head $driver
    }
    return $chain
}

# Take delay buffers off the ungated registers' tree until it is within half a buffer of the other flops
# The tree builder balances that tree, whose trunk runs along the south band to its west end, against the clock
# gates' tree on estimated wires. Routed, its flops came 70 to 80 ps later at SS than the others, which broke hold
# from them and into them from the register port's clock.
set gap [register_tree_gap]
set removed 0
set chain [register_tree_delay_buffers]
set block [ord::get_db_block]
puts [format "route: ungated registers %.1f ps after the other flops at SS, %d delay buffers ahead of them" $gap \
    [llength $chain]]
global_route -start_incremental
foreach buffer $chain {
    set name [$buffer getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$gap < $delay / 2} break
    set gap [expr {$gap - $delay}]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
global_route -end_incremental -allow_congestion -congestion_iterations 5 -resistance_aware

# Estimate from placement once before the routed estimate, since repair stops on the routed estimate alone after the
# edits above (EST-0104, inconsistent parasitics state)
estimate_parasitics -placement
estimate_parasitics -global_routing
set gap [register_tree_gap]
puts [format "route: %d delay buffers removed, ungated registers %.1f ps after the other flops at SS" $removed $gap]
puts [join [concat [corner_slacks $corners] [clock_balance_lines]] "\n"]

# Repair slew and capacitance on the routed wires in LVT, with a margin for the detailed route
# The fourth top's detailed route left 466 pins over the slew limit at SS, up to 0.687 ns, most of them scan nets from
# an operand register's QN that went round the south band; its global route, at a margin of 10%, read far fewer.
# The fifth top, at a margin of 20%, still left 136 pins over the limit at SS after the detailed route, in the same
# band, where the routed band had no room for repair cells; the margin is now 30%.
set_dont_use {*_ASAP7_75t_SL}
repair_design -slew_margin 30 -cap_margin 20
unset_dont_use {*_ASAP7_75t_SL}
set_place_dont_use

# Repair setup at SS to 10 ps and hold to 15 ps, then legalize and reroute what moved
# Sign-off read hold at FF 5.5 ps worse than the flow's own timing on the same extracted wires of the fourth top
# (-20.9 against -15.4 ps), so hold repair keeps 5 ps more than at the clock tree stage.
set route_setup_margin_ps 10
set hold_margin_ps 15
repair_timing -setup -setup_margin $route_setup_margin_ps -max_passes $timing_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $route_setup_margin_ps -max_buffer_percent 50 \
    -max_passes $timing_repair_passes -verbose
set_place_dont_use

# Hold the clock trees' cells in place while legalizing
# Legalization after repair moves thousands of cells by up to 5 um, the clock buffers among them, and the incremental
# route then reroutes their nets through the congested spine foot. From the fourth top's tree, the south band's star
# net of the ungated registers' tree went round by the die's south edge (about 130 um to its first leaf) and its
# leaves came 45 ps later at SS (skew 59.0 to 104.6 ps, hold at FF 1.3 to -54.4 ps).
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}
set held [clock_cells]
foreach inst $held {
    $inst setPlacementStatus FIRM
}
puts "route: [llength $held] clock tree cells held in place while legalizing"
global_route -start_incremental
before_legalize
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
tee -append -file $out/reports/5_1_grt_congestion.txt [list global_route -end_incremental -allow_congestion \
    -congestion_iterations 5 -resistance_aware -verbose]
check_placement -verbose
global_connect

# With GRT_SLEW_AGAIN=1, repair slew and capacitance once more on the legalized route, then legalize and route the
# new cells again. Legalization and the incremental route after the first repair leave long wires on the nets that
# the first repair buffered or that timing repair resized: on the ninth top's global route, 36 pins over the slew
# limit at SS on 12 nets (operand registers' QN at x 164 to 168 um, the INVx1 drivers of tiles 0 and 1 in the south
# band, wire repeaters up the spine), and a second repair left none at that estimate (runs/array-25-ninth-top.rst).
if {[info exists ::env(GRT_SLEW_AGAIN)] && $::env(GRT_SLEW_AGAIN) eq "1"} {
    estimate_parasitics -global_routing
    set_dont_use {*_ASAP7_75t_SL}
    repair_design -slew_margin 30 -cap_margin 20
    unset_dont_use {*_ASAP7_75t_SL}
    set_place_dont_use
    set held [clock_cells]
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    global_route -start_incremental
    before_legalize
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    tee -append -file $out/reports/5_1_grt_congestion.txt [list global_route -end_incremental -allow_congestion \
        -congestion_iterations 5 -resistance_aware -verbose]
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
    puts "route: slew repaired again after legalizing"
    puts [join [concat [corner_slacks $corners] [clock_balance_lines]] "\n"]
}

# With GRT_SLEW_REPEATERS=1, give each net with a load still over 290 ps of slew at SS on this estimate a repeater
# halfway to its farthest such load (add_slew_repeaters, backend.tcl, one round a pass), then legalize and route the
# new cells again, for up to two passes. repair_design leaves such loads where one buffer drives a far cluster: on the
# tenth top's global route, a BUFx24 wire repeater at (96, 33) um drove the scan enable pins of 20 register-port
# registers at (5 to 14, 6 to 12) um, 423 ps at count[10]_reg/SE on this estimate and 421 ps once the detailed route
# was extracted (runs/array-27-eleventh-top.rst). 28 of the 53 pins over the limit in sign-off were such scan enable
# pins, and the others operand registers' QN outputs and tile operand inputs on 60 to 75 um wires. The target keeps
# 30 ps under the SDC's 320 ps for the detailed route.
set grt_slew_target_ps 290
set sdc_slew_limit_ps 320
if {[info exists ::env(GRT_SLEW_REPEATERS)] && $::env(GRT_SLEW_REPEATERS) eq "1"} {
    set body [info body add_slew_repeaters]
    if {![regsub {\$round < 4} $body {$round < 1} body]} {
        error "route: no round limit in add_slew_repeaters"
    }
    proc grt_slew_repeaters [info args add_slew_repeaters] $body
    # The repeaters go in before the incremental route starts, as repair_design's buffers do above: inserted during it,
    # the timer's update routed each new net at once, which stopped on congestion (GRT-0232, EST-0104)
    for {set pass 0} {$pass < 2} {incr pass} {
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        set_max_transition $grt_slew_target_ps [current_design]
        set added [grt_slew_repeaters route $out/reports/5_1_grt_repeaters_$pass]
        set_max_transition $sdc_slew_limit_ps [current_design]
        puts "route: slew pass $pass, $added repeaters"
        if {!$added} break
        set held [clock_cells]
        foreach inst $held {
            $inst setPlacementStatus FIRM
        }
        global_route -start_incremental
        before_legalize
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        tee -append -file $out/reports/5_1_grt_congestion.txt [list global_route -end_incremental -allow_congestion \
            -congestion_iterations 5 -resistance_aware -verbose]
        check_placement -verbose
        global_connect
    }
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set_max_transition $grt_slew_target_ps [current_design]
    set left [llength [slew_violators $out/reports/5_1_grt_repeaters_left.txt]]
    set_max_transition $sdc_slew_limit_ps [current_design]
    puts "route: $left pins over $grt_slew_target_ps ps of slew after the repeaters"
    puts [join [concat [corner_slacks $corners] [clock_balance_lines]] "\n"]
}

# Repair antennas on the global route
set antennas [check_antennas -report_file $out/reports/5_1_grt_antennas.txt]
puts "route: $antennas antenna violations after global route"
if {$antennas} {
    repair_antennas -iterations 5
    check_placement -verbose
}

# Report and save the global route
estimate_parasitics -global_routing
stage_report 5_1_grt
set share [stage_summary 5_1_grt]
append_corner_summary 5_1_grt [concat [corner_slacks $corners] [clock_balance_lines]]
save_stage 5_1_grt
check_slvt_share route $share
