# Top timing ECO stage, on the extracted wires of the routed database
#
# Setup first, with no new cell: every LVT logic cell on a path that misses setup at SS (by ECO_SETUP_TARGET_PS, 0
# unless given) takes its SLVT twin. In the kit the views of a cell's flavours differ only in the name and in the
# implant layer of their obstructions (size, pins and every routing-layer shape are the same; eco_twin_master stops
# the stage otherwise), so the swap moves no cell and no wire. Registers and clock gates keep their flavour: a faster
# register also shortens the hold paths that start at it, and swapping them gained nothing on the fourth top
# (-48.5 ps either way). Each cell is swapped only where the hold slack at its output, over every corner, stays at
# least eco_swap_hold_guard_ps, since the faster cell also shortens the hold paths through it.
#
# Hold next, with no new cell either: every LVT or SLVT cell, and every launching register, on a path that misses
# hold by a few ps takes its slower RVT twin where the setup slack allows. With ECO_SWAPS_ONLY=1 (make swap-array)
# the stage ends there.
#
# Then the repairs with new cells that ECO_REPAIRS names (slew and capacitance, the setup that the swaps left, and
# hold), on the same wires. Only new and resized cells move, and only the nets that they change lose their wires and
# get guides, with the nets of the route's markers and, where a marker lies at a tile's edge, the nets under an M7
# bar there (edge_bars.tcl); every other net keeps its wire and loses its guides, so that the router (eco_route.tcl,
# a session of its own) draws only those nets. The database is never saved after extraction in a session
# (extract.tcl).

source $::env(BLOCK_DIR)/stages/backend.tcl
source $::env(BLOCK_DIR)/stages/rvt.tcl
source $::env(BLOCK_DIR)/stages/edge_bars.tcl
set ::clock_tree_built 1
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
load_top_corners_rvt $eco_in
# The RVT cells' views, for the hold swaps below
read_lef -library [kit_cell_lef RVT]

# Time every corner on the routed wires, extracted in a session of their own (extract.tcl)
foreach corner $corners {
    read_spef -corner $corner $out/$eco_in.spef
}
# With ECO_SIGNOFF_BUDGETS=1 (the swap stage after the ECO), read the constraints again on the extracted wires, as
# sign-off reads them: the port budgets count from the register whose clock arrival lies nearest the mean
# (at_mean_arrival), and chosen before the wires were read it was one whose arrival at SS lay 15 ps earlier than
# sign-off's choice, which read an input path into a clock gate's enable 11 ps worse than this stage (-3.3 against
# +7.7 ps at SS on the fifth top's ECO). The ECO itself still times as it did when it built the fifth top.
if {[info exists ::env(ECO_SIGNOFF_BUDGETS)] && $::env(ECO_SIGNOFF_BUDGETS)} {
    read_constraints
    puts "eco: constraints read again on the extracted wires"
}
set before [corner_slacks $corners]
set wns_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set slew_before [llength [slew_violators $out/reports/5_1_eco_slew_before.txt]]
puts [join $before "\n"]

set eco_swap_hold_guard_ps 15
# Setup target of the SLVT swaps at SS, 0 unless ECO_SETUP_TARGET_PS gives one. The swap stage after the ECO
# (make swap-array) gives 15 ps: sign-off read the fifth top's ECO 11 ps worse than this stage on an input path into
# a clock gate's enable (-3.3 against +7.7 ps).
set eco_setup_target_ps [expr {[info exists ::env(ECO_SETUP_TARGET_PS)] ? $::env(ECO_SETUP_TARGET_PS) : 0}]
set eco_swap_rounds 8

# The SLVT master of an LVT cell, or with flavour R the RVT master of an LVT or SLVT cell, or "" where there is none;
# stops on a pair whose layouts differ outside the implant layers
proc eco_twin_master {name {flavour SL}} {
    set from_flavours [expr {$flavour eq "R" ? "L|SL" : "L"}]
    if {![regsub "_ASAP7_75t_($from_flavours)\$" $name "_ASAP7_75t_$flavour" twin]} {
        return ""
    }
    set db [ord::get_db]
    set from [$db findMaster $name]
    set to [$db findMaster $twin]
    if {$to eq "NULL"} {
        return ""
    }
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
        error "eco: $name and $twin differ in size"
    }
    foreach mterm [$from getMTerms] {
        set other [$to findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            error "eco: $twin has no pin [$mterm getName]"
        }
        set shapes {}
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach pin [$other getMPins] {
            foreach box [$pin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} {
            error "eco: pin [$mterm getName] of $name and $twin differs"
        }
    }
    set routing {}
    foreach master [list $from $to] {
        set shapes {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend routing [lsort $shapes]
    }
    if {[lindex $routing 0] ne [lindex $routing 1]} {
        error "eco: the obstructions of $name and $twin differ on a routing or cut layer"
    }
    return $twin
}

# Swap the LVT logic cells of the paths that miss setup at SS by the target; returns the number of cells swapped
proc eco_swap_setup_paths {guard_ps rounds} {
    global eco_setup_target_ps
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Take the pins' names first: reading a pin's hold slack searches again and frees the path objects
        set names {}
        foreach path [find_timing_paths -corner SS -path_delay max -slack_max $eco_setup_target_ps \
                -group_path_count 2000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                lappend names [get_full_name $pin]
            }
        }
        set swaps {}
        foreach name [lsort -unique $names] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
            set twin [eco_twin_master $master]
            if {$twin eq ""} continue
            if {[get_property $pin slack_min] < $guard_ps} continue
            dict set swaps [get_full_name $cell] $twin
        }
        if {![dict size $swaps]} break
        dict for {cell twin} $swaps {
            replace_cell [get_cells $cell] $twin
        }
        incr total [dict size $swaps]
        # Time every corner after each round: read only once after all rounds, the slacks of the same swaps came
        # out about 900 ps worse at every corner than on the saved database read again (-1,007.8 against -48.5 ps
        # at SS)
        puts "eco: round $round, [dict size $swaps] cells to SLVT"
        puts [join [corner_slacks $::corners] "\n"]
    }
    return $total
}

set swapped [eco_swap_setup_paths $eco_swap_hold_guard_ps $eco_swap_rounds]
puts "eco: $swapped cells to SLVT on the paths that missed setup at SS"

set after_setup_swaps [corner_slacks $corners]
set wns_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$wns_after < $wns_before - 1.0} {
    error "eco: worst setup slack at SS fell from [format %.1f $wns_before] to [format %.1f $wns_after] ps"
}

# Hold, with no new cell either: every LVT or SLVT cell on a path that misses hold by the target at any corner takes
# its RVT twin, which is slower, where the setup slack at its output stays at least eco_hold_swap_setup_guard_ps; a
# register that launches such a path does so too where every data pin keeps that slack (a scan path from one
# register's QN straight into the next one's SI has no other cell).
# The RVT views differ from the LVT ones only in the implant layer too (eco_twin_master). Sign-off read the fourth
# top's hold 5.5 ps worse at FF than this stage's timing on the same extracted wires (-20.9 against -15.4 ps), so
# the target is 6 ps.
set eco_hold_target_ps 6
set eco_hold_swap_setup_guard_ps 40
proc eco_swap_hold_paths {target_ps guard_ps rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set names {}
        foreach corner $::corners {
            foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $target_ps \
                    -group_path_count 2000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                    lappend names [get_full_name $pin]
                }
            }
        }
        set swaps {}
        foreach name [lsort -unique $names] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(ICG|DHL|DLL)} $master]} continue
            set twin [eco_twin_master $master R]
            if {$twin eq ""} continue
            if {[get_property $pin slack_max] < $guard_ps} continue
            # A register that launches the path is slower to its output and needs more setup at its inputs in RVT:
            # every data pin keeps the guard too
            if {[regexp {^(DFF|SDF)} $master]} {
                set short 0
                foreach other [get_pins -of_objects $cell] {
                    if {[get_property $other lib_pin_name] eq "CLK"} continue
                    set slack [get_property $other slack_max]
                    if {$slack ne "INF" && $slack < $guard_ps} {
                        set short 1
                    }
                }
                if {$short} continue
            }
            dict set swaps [get_full_name $cell] $twin
        }
        if {![dict size $swaps]} break
        dict for {cell twin} $swaps {
            replace_cell [get_cells $cell] $twin
        }
        incr total [dict size $swaps]
        # Read the wires again before timing: on the fifth top's route the incremental update after these swaps read
        # hold at FF -7.7 ps where the saved database, read again, read +6.0 ps
        foreach corner $::corners {
            read_spef -corner $corner $::out/$::eco_in.spef
        }
        puts "eco: round $round, [dict size $swaps] cells to RVT"
        puts [join [corner_slacks $::corners] "\n"]
    }
    return $total
}
set hold_swapped [eco_swap_hold_paths $eco_hold_target_ps $eco_hold_swap_setup_guard_ps $eco_swap_rounds]
puts "eco: $hold_swapped cells to RVT on the paths that missed hold by $eco_hold_target_ps ps"

set after_swaps [corner_slacks $corners]
set wns_final [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
# Stop only where the RVT swaps cost setup below the stage's target as well: on the eleventh top, four swaps on
# paths that share cells took 21.1 ps to 19.5 ps at SS against the swap stage's target of 15 ps
if {$wns_final < $wns_after - 1.0 && $wns_final < $eco_setup_target_ps} {
    error "eco: the RVT swaps took the worst setup slack at SS from [format %.1f $wns_after] to\
        [format %.1f $wns_final] ps"
}

# With ECO_SWAPS_ONLY=1 (make swap-array) the stage ends here as 5_1_swap.odb, which needs no route
if {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)} {
    set lines [concat [list "extracted, before the ECO"] $before [list [format "%-22s %d" slew_pins $slew_before]] \
        [list "after the SLVT swaps"] $after_setup_swaps [list "after the RVT swaps"] $after_swaps \
        [list [format "%-22s %d" slvt_swaps $swapped] [format "%-22s %d" rvt_swaps $hold_swapped]]]
    set handle [open $out/reports/5_1_swap_summary.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    save_stage 5_1_swap
    exit
}

# Pins, masters and places of every signal net, to find the nets that the repairs touch
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set block [ord::get_db_block]
set before_nets [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst [[$inst getMaster] getName]
    }
}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -start_incremental

# The repairs to run: ECO_REPAIRS lists any of ties, wires, loads, repeaters, slew, setup and hold (the last three
# by default). With hold alone, a route whose swaps leave a few hold misses gets a few buffers and few nets to draw
# again.
set eco_repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "slew setup hold"}]
foreach repair $eco_repairs {
    if {$repair ni {ties wires loads repeaters slew setup hold}} {
        error "eco: unknown repair $repair in ECO_REPAIRS"
    }
}
puts "eco: repairs with new cells: $eco_repairs"

# Give every load of a constant a tie cell of its own beside it
# Synthesis maps every constant to one tie cell of each kind (hilomap -singleton). On the fifth top the TIEHI net ran
# from the reset synchronizers at the die's south-west corner to a slew repeater 180 um north and back, and read
# 579 ps of slew at SS.
if {"ties" in $eco_repairs} {
    foreach {cell port} {TIEHIx1 H TIELOx1 L} {
        set lib_cell [lindex [get_lib_cells [kit_cell $cell LVT]] 0]
        repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
    }
}

# Long wires and hold buffers on the paths that still miss setup at SS after the swaps
# On the seventh top, sign-off read setup -11.9 ps at SS from res_ready to u_issue.ready_held_reg/D: the result port
# on the north edge feeds the credit count in the south band, and the last repeater of that wire drove 224 um (161 um
# of it on M7) to two loads, 86 ps of wire delay at SS on the extracted wires. The paths from iss_valid into the
# operand register's clock gates (-4.9 ps) passed two buffers (47 ps at SS) that hold repair had put on the port's
# net for the issue-stall counter alone (runs/array-23-wire-eco.rst).
# Every hold repair buffer (hold<n>) on such a path is taken out first; the hold repair below then buffers only the
# loads that need it, and keeps a setup margin on the others. Then each net on such a path whose wire delay from its
# driver to a load on the path exceeds eco_wire_delay_ps gets a buffer halfway between the two, which takes over
# every load of the net that lies nearer that load than the driver. Returns the number of buffers taken out and put in.
# The target is 15 ps, since this stage times the input ports from an earlier reference register than sign-off does
# (11 ps on the fifth top's clock gate enables, see ECO_SIGNOFF_BUDGETS above).
set eco_wire_target_ps 15
set eco_wire_delay_ps 25
proc eco_path_wires {target_ps wire_ps} {
    set nets {}
    set hold_buffers {}
    foreach path [find_timing_paths -corner SS -path_delay max -slack_max $target_ps -group_path_count 200 \
            -endpoint_path_count 1] {
        set driver ""
        set driver_time 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set time [get_property $point arrival]
            set is_port [get_property $pin is_port]
            set direction [get_property $pin direction]
            if {!$is_port && $direction eq "input" && $driver ne "" && $time - $driver_time > $wire_ps} {
                dict lappend nets $driver [get_full_name $pin]
            }
            if {$is_port || $direction eq "output"} {
                set driver [expr {$is_port ? "" : [get_full_name $pin]}]
                set driver_time $time
            }
            if {!$is_port && $direction eq "output"} {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^hold[0-9]+$} [get_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
                    dict set hold_buffers [get_full_name $cell] 1
                }
            }
        }
    }
    return [list $nets [dict keys $hold_buffers]]
}
proc eco_wire_repairs {prefix target_ps wire_ps} {
    lassign [eco_path_wires $target_ps $wire_ps] - hold_buffers
    set removed [llength $hold_buffers]
    # Each by hand in the database, as the global route stage takes out delay buffers: remove_buffers, given the
    # instances in a form that it did not match (STA-0349), went on and the stage stopped with GRT-0703, and with no
    # argument it takes out every buffer
    set block [ord::get_db_block]
    foreach name $hold_buffers {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            error "$prefix: no hold buffer $name"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
            puts "$prefix: hold buffer $name drives a port, left as it is"
            incr removed -1
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts "$prefix: hold buffer $name taken off a path that misses setup"
    }
    set repeaters 0
    for {set round 0} {$round < 2} {incr round} {
        lassign [eco_path_wires $target_ps $wire_ps] nets
        if {![dict size $nets]} break
        dict for {driver loads} $nets {
            set driver_pin [get_pins $driver]
            set net [get_nets -of_objects $driver_pin]
            lassign [pin_xy $driver_pin] x0 y0
            # The farthest load on the paths, and every load of the net nearer it than the driver
            set far -1
            foreach load [lsort -unique $loads] {
                lassign [pin_xy [get_pins $load]] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance > $far} {
                    set far $distance
                    lassign [list $x $y] x1 y1
                }
            }
            set taken {}
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lassign [pin_xy $pin] x y
                if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
                    lappend taken $pin
                }
            }
            # Halfway along the wire's path, taken upright first: the long wires run in the spine, between tiles
            set half [expr {$far / 2}]
            set dy [expr {abs($y1 - $y0)}]
            if {$half <= $dy} {
                set xm $x0
                set ym [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]
            } else {
                set xm [expr {$x0 + ($x1 > $x0 ? $half - $dy : $dy - $half)}]
                set ym $y1
            }
            set location [list [ord::dbu_to_microns $xm] [ord::dbu_to_microns $ym]]
            puts [format "%s: %s drives %.1f um to %s; a repeater at (%.2f, %.2f) um takes %d of its loads" $prefix \
                [get_full_name $net] [ord::dbu_to_microns $far] [lindex [lsort -unique $loads] 0] {*}$location \
                [llength $taken]]
            insert_buffer -buffer_cell [kit_cell BUFx12f LVT] -net [get_full_name $net] -load_pins $taken \
                -location $location -buffer_name wire_repeater -net_name wire_repeater_net
            incr repeaters
        }
        puts "$prefix: wire round $round, [dict size $nets] nets given a repeater"
        puts [join [corner_slacks $::corners] "\n"]
    }
    return [list $removed $repeaters]
}
set hold_removed 0
set wire_repeaters 0
set load_buffers 0
if {"wires" in $eco_repairs} {
    lassign [eco_wire_repairs eco $eco_wire_target_ps $eco_wire_delay_ps] hold_removed wire_repeaters
    puts "eco: $hold_removed hold buffers taken out, $wire_repeaters wire repeaters"
}

# A buffer beside each tile output whose load reaches eco_load_share of the tile views' limit at any corner
# The tile views give every output a load limit (view_tables.py), since their output arcs leave out the tile's own
# wire from driver to pin. On the seventh top, sign-off read 13 tile outputs at SS over that limit of 20 fF, up to
# 25.3 fF, where global route had held them to 16 fF: the routed wires of the result spine came out longer. The
# buffer drives the net's loads, and the tile pin only the buffer's input.
set eco_load_share 0.85
proc view_load_limit {} {
    set limits {}
    foreach file [macro_liberty SS] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text] {
            dict set limits $value 1
        }
    }
    if {[dict size $limits] != 1} {
        error "eco: the tile views give [dict size $limits] different output load limits: [dict keys $limits]"
    }
    return [lindex [dict keys $limits] 0]
}
proc eco_tile_load_buffers {prefix share} {
    set limit [view_load_limit]
    set buffers 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set net [get_nets -of_objects $pin]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
            set worst 0
            foreach corner $::corners {
                set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::find_scene $corner] max]]
                set worst [expr {max($worst, $load)}]
            }
            if {$worst < $share * $limit} continue
            lassign [pin_xy $pin] x y
            puts [format "%s: %s drives %.1f fF (limit %s fF); a buffer beside it takes its %d loads" $prefix \
                [get_full_name $pin] $worst $limit [llength $loads]]
            insert_buffer -buffer_cell [kit_cell BUFx6f LVT] -net [get_full_name $net] -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name load_buffer \
                -net_name load_buffer_net
            incr buffers
        }
    }
    return $buffers
}
if {"loads" in $eco_repairs} {
    set load_buffers [eco_tile_load_buffers eco $eco_load_share]
    puts "eco: $load_buffers tile outputs given a buffer"
    puts [join [corner_slacks $corners] "\n"]
}

# A repeater on each net with a load over the slew limit (backend.tcl), without the design-wide repair of slew
# On the trial ECO of the seventh top, sign-off read 73 pins over 0.32 ns at SS on the final. They lay on a few long
# nets: wire repeaters of the global route's repair that drive 100 to 170 um from the south band up the spine, the
# scan enable branch that runs 40 um east to 34 loads, a scan enable net 70 um from the spine down to nine registers,
# single-strength inverters 55 um from tiles 0 and 1 inputs, and scan-data outputs of operand registers into the
# next register of the chain (runs/array-24-mended-top.rst). The design-wide repair (slew) changed too many cells
# for the ECO route to come clean on the fifth top (runs/array-21-slew-eco-and-views.rst). One round: a driver keeps
# its net's extracted load, so a second round read the same slew at the outputs of seven scan-data outputs and five
# inverters and put a second, third and fourth repeater in a row on their nets.
set slew_repeaters 0
if {"repeaters" in $eco_repairs} {
    # add_slew_repeaters (backend.tcl) with one round
    set body [info body add_slew_repeaters]
    if {![regsub {\$round < 4} $body {$round < 1} body]} {
        error "eco: no round limit in add_slew_repeaters"
    }
    proc eco_slew_repeaters [info args add_slew_repeaters] $body
    set slew_repeaters [eco_slew_repeaters eco $out/reports/5_1_eco_repeaters]
    puts [join [corner_slacks $corners] "\n"]
}

# Slew and capacitance in LVT, then a repeater on each net that repair leaves over the limit (backend.tcl)
if {"slew" in $eco_repairs} {
    set_dont_use {*_ASAP7_75t_SL}
    repair_design -slew_margin 10 -cap_margin 10
    unset_dont_use {*_ASAP7_75t_SL}
    add_slew_repeaters eco $out/reports/5_1_eco_slew
    set_place_dont_use
}
# Setup that the swaps left, with a margin for the new nets, which are timed on the global route's estimate; then
# hold at every corner, to the target of the hold swaps
set eco_setup_margin_ps 10
if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $timing_repair_passes -skip_gate_cloning \
        -verbose
}
if {"hold" in $eco_repairs} {
    repair_timing -hold -hold_margin $eco_hold_target_ps -setup_margin 5 -max_buffer_percent 5 \
        -max_passes $timing_repair_passes -verbose
}
set_place_dont_use

# Legalize the new and resized cells with a free site on each side, every other cell locked
set locked {}
foreach {inst master} $placed {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set free_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend free_cells [$inst getName]
    }
}
# (by odb name: get_cells misreads the escaped brackets of a resized register's name)
set padded {}
foreach name $free_cells {
    lappend padded [sta::find_instance $name]
}
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
}
# Nothing new goes into the corner where the south band meets the spine's west edge, below tile 0 (x 80 to 100 um,
# y 0 to 40 um). The first route only just fitted it, and earlier ECOs' reroutes stalled there. With this ECO's cells
# there (54 new and 29 moved or resized of 633) the route read 1,588 violations after pass 6, and 1,344 of the 1,458
# in the report after pass 5 lay in that corner. A placement blockage over it was not heeded by the
# legalizer, so every free site of the corner holds a fixed one-site filler during legalization; the cells already
# there stay.
proc fill_free_sites {block box master} {
    lassign $box x0 y0 x1 y1
    set occupied {}
    # Only fixed cells hold their sites: the cells to legalize may lie over a filler and move out
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
        dict lappend occupied [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
    }
    set fillers {}
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        set y [$bbox yMin]
        if {$y < $y0 || [$bbox yMax] > $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
        set site_width [[$row getSite] getWidth]
        set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        set start [expr {[$bbox xMin] + (max($x0 - [$bbox xMin], 0) + $site_width - 1) / $site_width * $site_width}]
        for {set x $start} {$x + $site_width <= min($x1, [$bbox xMax])} {incr x $site_width} {
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $site_width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set inst [odb::dbInst_create $block $master eco_corner_fill_[llength $fillers]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fillers $inst
        }
    }
    return $fillers
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner_fillers [fill_free_sites $block [list [expr {round(80 * $dbu)}] 0 [expr {round(100 * $dbu)}] \
    [expr {round(40 * $dbu)}]] [[ord::get_db] findMaster [kit_cell FILLERxp5 LVT]]]
puts "eco: [llength $corner_fillers] free sites of the corner held during legalization"
before_legalize
detailed_placement
foreach inst $corner_fillers {
    odb::dbInst_destroy $inst
}
check_placement -verbose
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $free_cells] new or resized cells legalized, [llength $locked] cells locked"
global_route -end_incremental -allow_congestion

# The changed nets lose their wires (global_route -end_incremental has removed most) and keep their new guides;
# every net that keeps its wire loses its guides, so that the router leaves it as it is
set changed 0
set removed 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
# Kept nets whose wires on M1 to M3 run over a new or resized cell are drawn again too, on the guides of the first
# global route, which they keep, since the router cannot move a net without guides. Without this the route read
# 17,322, 3,295 and 2,734 violations after passes 0 to 2; with it (2,065 such nets) 28,776 and 3,409 after passes 0
# and 1 and 1,588 after pass 6 (runs/array-19-eco.rst)
set bloat [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set bin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set cell_boxes {}
foreach name $free_cells {
    set box [[$block findInst $name] getBBox]
    set rect [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] \
        [expr {[$box yMax] + $bloat}]]
    for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
        for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
            dict lappend cell_boxes $bx,$by $rect
        }
    }
}
set low_layers {M1 M2 M3 V1 V2 V3}
set neighbours {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![llength [$net getGuides]]} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set layer [$path_shape cget -layer]
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {![regexp {^VIA(12|23|34)} [$via getName]]} continue
            } elseif {[$layer getName] ni $low_layers} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
                    if {![dict exists $cell_boxes $bx,$by]} continue
                    foreach rect [dict get $cell_boxes $bx,$by] {
                        lassign $rect cx0 cy0 cx1 cy1
                        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} break
        }
    }
    if {$hit} {
        lappend neighbours $net
    }
}
foreach net $neighbours {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $neighbours] nets with wires over a new or resized cell are drawn again"

# Nets with a marker of the detailed route are drawn again on the guides of the first global route, which they keep
set marked {}
set marker_text ""
if {[file exists $out/reports/${eco_in}_drc.rpt]} {
    set handle [open $out/reports/${eco_in}_drc.rpt]
    set marker_text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker_text] {
        lappend marked $name
    }
}
foreach name [lsort -unique $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name of the detailed route's markers"
    }
    if {[$net isSpecial]} {
        puts "eco: $name, with a marker of the detailed route, is a supply net and keeps its wires"
        continue
    }
    if {![llength [$net getGuides]]} {
        error "eco: net $name of the detailed route's markers has no guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: $name, with a marker of the detailed route, is drawn again"
}
# Bars at the markers near a tile edge (edge_bars.tcl), which eco_route.tcl takes out again after the route; the
# nets with wires under them are drawn again on their own guides too
set bar_windows [edge_bar_windows $block $marker_text]
set marked_names [lsort -unique $marked]
foreach net [nets_in_edge_windows $block $bar_windows $marked_names] {
    if {![llength [$net getGuides]]} {
        error "eco: net [$net getName] with a wire at a bar has no guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: [$net getName] has a wire at a bar and is drawn again"
}
add_edge_bars $block $bar_windows
set handle [open $out/reports/5_1_eco_bars.txt w]
foreach window $bar_windows {
    puts $handle $window
}
close $handle

# Keep-outs at sign-off's routing markers that ECO_MARKERS lists (edge_bars.tcl), with their nets drawn again
set keepouts {}
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
    set keepouts [marker_keepouts $block $::env(ECO_MARKERS)]
}
foreach keepout $keepouts {
    set net [$block findNet [lindex $keepout end]]
    if {![llength [$net getGuides]]} {
        error "eco: net [$net getName] at a keep-out has no guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco: [$net getName] at a sign-off marker is drawn again"
}
add_keepouts $block $keepouts
set handle [open $out/reports/5_1_eco_keepouts.txt w]
foreach keepout $keepouts {
    puts $handle $keepout
}
close $handle
set kept 0
set to_route 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    } elseif {[llength [$net getGuides]]} {
        incr to_route
    } else {
        lappend unguided [$net getName]
    }
}
# A net with neither wire nor guide must be one that two tiles join by abutment (check-abutment counts them), or a
# tile output that nothing reads (the last tile of a chain)
foreach name $unguided {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
        error "eco: net $name has neither wire nor guide"
    }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            error "eco: net $name has neither wire nor guide"
        }
    }
}
puts "eco: $changed nets changed ($removed wires removed), $to_route to route, $kept keep their wires, [llength $unguided] joined by abutment"

# SLVT share
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $logic}]
check_slvt_share 5_1_eco $share

# Report and save for the router
set after [corner_slacks $corners]
set slew_after [llength [slew_violators $out/reports/5_1_eco_slew_after.txt]]
report_checks -corner SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/reports/5_1_eco_setup.txt
report_checks -corner FF -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/reports/5_1_eco_hold.txt
set lines [concat [list "extracted, before the ECO"] $before [list [format "%-22s %d" slew_pins $slew_before]] \
    [list "after the swaps"] $after_swaps \
    [list "after the repairs, new nets on the global route's estimate"] $after \
    [list [format "%-22s %d" slew_pins $slew_after]] \
    [list [format "%-22s %d" slvt_swaps $swapped] [format "%-22s %d" hold_buffers_removed $hold_removed] \
        [format "%-22s %d" wire_repeaters $wire_repeaters] [format "%-22s %d" load_buffers $load_buffers] \
        [format "%-22s %d" slew_repeaters $slew_repeaters] \
        [format "%-22s %d" new_or_resized_cells [llength $free_cells]] \
        [format "%-22s %d" nets_to_route $to_route] [format "%-22s %.1f%%" slvt_share [expr {100 * $share}]]]]
set handle [open $out/reports/5_1_eco_summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
save_stage 5_1_eco_place
