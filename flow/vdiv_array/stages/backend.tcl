# Top back-end steps

source $::env(BLOCK_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
set corners {SS TT FF}

# Open a stage's database with the kit's and the tile's Liberty of every corner and the constraints
proc load_top_corners {stage} {
    global out place_vts corners
    puts "flow: loading $stage at [join $corners {, }]"
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $place_vts {
            foreach file [kit_liberty $corner $vt] {
                read_liberty -corner $corner $file
            }
        }
        foreach file [macro_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $out/$stage.odb
    read_constraints
    set_place_dont_use
}

# Clock arrival at the top's flops and at the tiles' flops at SS, earliest and latest, in ps
# A session with several corners gives a pin's latest arrival at the slow corner. The tiles' flops follow their
# clock pins by the insertion delay in the tile's SS Liberty. The clock check times each corner alone.
proc clock_ranges {} {
    global tile_master
    set tile {}
    set top {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} {
            lappend tile $arrival
        } elseif {[get_property [lindex [get_property $pin clocks] 0] full_name] eq "clk"} {
            lappend top $arrival
        }
    }
    lassign [tile_insertion SS] inside_min inside_max
    return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
        [expr {[tcl::mathfunc::min {*}$tile] + $inside_min}] [expr {[tcl::mathfunc::max {*}$tile] + $inside_max}]]
}

proc clock_balance_lines {} {
    lassign [clock_ranges] top_low top_high tile_low tile_high
    set low [expr {min($top_low, $tile_low)}]
    set high [expr {max($top_high, $tile_high)}]
    set slowest 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    return [list \
        [format "%-22s %.1f to %.1f ps" top_flops_SS $top_low $top_high] \
        [format "%-22s %.1f to %.1f ps" tile_flops_SS $tile_low $tile_high] \
        [format "%-22s %.1f to %.1f ps, skew %.1f ps" clock_latency_SS $low $high [expr {$high - $low}]] \
        [format "%-22s %.1f ps" clock_pin_slew $slowest]]
}

# Append slack and clock lines of every corner to the stage's summary
proc append_corner_summary {stage lines} {
    global out
    set handle [open $out/reports/${stage}_summary.txt a]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

# Stop a stage whose SLVT share is above the cap
proc check_slvt_share {stage share} {
    global slvt_max_share
    if {$share > $slvt_max_share} {
        error "$stage: SLVT share [format %.1f%% [expr {100 * $share}]] is above [expr {100 * $slvt_max_share}]%"
    }
}

# Earliest and latest clock arrival at the top's registers of one clock at one corner, in ps
proc register_latency {clock corner} {
    tee -quiet -variable text [list report_clock_latency -clock $clock -scenes $corner -digits 1]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> low high]} {
        error "flow: no latency of $clock at $corner"
    }
    return [list $low $high]
}

# Insertion delay of the tile's clock pin at one corner, from the min and max clock_tree_path arcs of its Liberty
proc tile_insertion {corner} {
    global clock_port
    set file [lindex [macro_liberty $corner] 0]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set latency {}
    foreach side {min max} {
        set pattern "pin\\(\"?$clock_port\"?\\)\[^\u007d\]*?\u007b.*?${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\u007b\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "flow: $file gives $clock_port no ${side}_clock_tree_path"
        }
        lappend latency $value
    }
    return $latency
}

# The edits below call insert_buffer, which the global route's session cannot take: on the routed estimate it puts
# each new cell through the legalizer, which crashed there (SIGFPE in Opendp::pointOffMacro from
# Resizer::insertBufferPostProcess), and cells inserted on the placement estimate, inside an incremental route or
# not, crashed the router when legalization moved them (SIGSEGV in GlobalRouter::addDirtyNet). They run at the
# clock tree stage and in the ECO.

# Clock gate (or, for an ungated register, leaf clock buffer) that drives a register's clock pin, traced back
# through buffers; empty if neither
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return ""
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        if {[string match ICG* [get_property $inst ref_name]]} {
            return [get_full_name $inst]
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return ""
}

# The top's core-clock registers grouped by their clock gate, or by their leaf buffer when ungated, with their SS
# arrivals, and the mean arrival over all of them
proc clock_gate_groups {} {
    global tile_master clock_port
    set groups {}
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
        if {[get_property [lindex [get_property $pin clocks] 0] full_name] ne $clock_port} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set gate [clock_gate_of $pin]
        if {$gate eq ""} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set gate [get_full_name [get_cells -of_objects $driver]]
            }
        }
        if {$gate ne ""} {
            dict lappend groups $gate $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $mean $groups]
}

# Balance the clock gates' register groups
# The tree builder balances the branches behind the top's clock gates only coarsely: on the first routed top the
# result slots' registers came 30 ps before the mean of the top's registers at SS and the issue unit's 30 to 60 ps
# after it, which broke the clock skew target (112.4 ps) and port skew (59.2 ps against 55.6 ps); on the second, the
# register file's ungated report counters came first (365 ps against 494 ps at SS). A group that is early by at
# least one clock buffer (17 ps at SS) gets that many buffers, up to four, ahead of its gate's or leaf buffer's
# clock input. Late groups are left as they are. Returns the number of buffers added.
proc trim_clock_groups {prefix} {
    set clock_stage_ps 17.0
    lassign [clock_gate_groups] clock_mean clock_groups
    set trimmed 0
    dict for {gate arrivals} $clock_groups {
        set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set count [expr {min(4, int(round(($clock_mean - $group_mean) / $clock_stage_ps)))}]
        if {$count < 1} continue
        set inst [sta::sta_to_db_inst [get_cells $gate]]
        lassign [$inst getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set input [expr {[string match ICG* [get_property [get_cells $gate] ref_name]] ? "CLK" : "A"}]
        for {set index 0} {$index < $count} {incr index} {
            set pin [get_pins $gate/$input]
            insert_buffer -buffer_cell [kit_cell BUFx12f LVT] -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins $pin -location $location -buffer_name clock_trim -net_name clock_trim_net
        }
        puts [format "%s: %s registers at %.1f ps, %.1f ps before the mean, %d clock buffers ahead of its clock input" \
            $prefix $gate $group_mean [expr {$clock_mean - $group_mean}] $count]
        incr trimmed $count
    }
    puts [format "%s: mean of the top's registers %.1f ps at SS, %d clock buffers added" $prefix $clock_mean $trimmed]
    return $trimmed
}

# Input pins over the slew limit, read from the timer's report; a line that does not parse stops the stage
proc slew_violators {path} {
    report_check_types -max_slew -violators -digits 1 > $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "flow: unparsed slew report line: $line"
        }
        lappend pins $name
    }
    return $pins
}

proc pin_xy {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
        return {}
    }
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
        lassign [[$db_pin getInst] getLocation] x y
    }
    return [list $x $y]
}

# Repeaters on the nets that repair leaves over the slew limit
# On the second routed top, repair_design left 15 pins over 320 ps, up to 551.5 ps at g_tile[3].u_tile/in_fmt[0]:
# such a net runs from one driver along a column of tiles to the same input of four of them, and a second
# repair_design found the violations but inserted nothing; with -max_wire_length 60 it inserted 7,460 buffers.
# Each such net gets a buffer halfway between its driver and its farthest violating load, which takes over every
# violating load of the net. Reports go to <report>_<round>.txt. Returns the number of repeaters.
proc add_slew_repeaters {prefix report} {
    set repeaters 0
    for {set round 0} {$round < 4} {incr round} {
        set by_net {}
        foreach name [slew_violators ${report}_$round.txt] {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "input"} continue
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {![dict size $by_net]} break
        dict for {net loads} $by_net {
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            set from [expr {[llength $driver] == 1 ? [pin_xy $driver] : {}}]
            if {![llength $from]} {
                puts "$prefix: net $net has no single cell driver, left as it is"
                continue
            }
            lassign $from x0 y0
            set far 0
            set to $from
            foreach load $loads {
                lassign [pin_xy $load] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance > $far} {
                    set far $distance
                    set to [list $x $y]
                }
            }
            lassign $to x1 y1
            set location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
                [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
            insert_buffer -buffer_cell [kit_cell BUFx12f LVT] -net $net -load_pins $loads -location $location \
                -buffer_name slew_repeater -net_name slew_repeater_net
            incr repeaters
        }
        puts "$prefix: slew round $round, [dict size $by_net] nets given a repeater"
    }
    puts "$prefix: $repeaters slew repeaters"
    return $repeaters
}

# Mend the hold misses that repair leaves (RSZ-0064) with a delay cell ahead of the endpoint, while its setup slack
# allows (60 ps). On the second top, repair stopped at -53 ps at FF after the clock tree on the first scan flop of
# chain 8 (scan_in[8] to u_regport.u_req_sync.stage1_reg/SI), and at -18.7 ps on a counter's scan input in the ECO.
# Returns the number of delay cells.
proc mend_hold_endpoints {prefix} {
    set delay_cell [kit_cell HB1xp67 LVT]
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        # Take the endpoints' names first: a path object read after insert_buffer crashed OpenSTA (getProperty)
        set mended 0
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        set pins {}
        foreach name $endpoints {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                puts "$prefix: hold endpoint $name is a port, left as it is"
                continue
            }
            if {[get_property $pin slack_max] >= 60} {
                lappend pins $name
            }
        }
        if {![llength $pins]} {
            puts "$prefix: round $round, no hold endpoint with room for a delay cell"
            break
        }
        foreach name $pins {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $pin \
                -buffer_name hold_delay -net_name hold_delay_net
            incr mended
        }
        puts "$prefix: round $round, $mended hold endpoints given a delay cell"
        incr total $mended
        if {!$mended} break
    }
    return $total
}
